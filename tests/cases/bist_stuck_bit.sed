# -----------------------------------------------------------------------------
# bist_stuck_bit.sed  Payload SRAM model with read bit 5 stuck at one
# -----------------------------------------------------------------------------
# patches rtl/models/fakeregfile_64x64.sv

s/rdata_out <= memory\[raddr_in\];/rdata_out <= memory[raddr_in] | 64'h20;/
