# -----------------------------------------------------------------------------
# scan_en_shift_functional_clock.sed  Shift and capture at the functional clk period
# -----------------------------------------------------------------------------
# patches tb/wiq_scan_shift_tb.sv

s/localparam real PERIOD           = 10.0;/localparam real PERIOD           = 1.1111;/
