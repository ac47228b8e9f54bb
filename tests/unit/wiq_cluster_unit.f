rtl/wiq_pkg.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeregfile_64x64.sv
rtl/wiq_clock_gate.sv
rtl/wiq_sram_64x64.sv
rtl/wiq_mbist.sv
rtl/wiq_cluster_input.sv
rtl/wiq_dispatch_buffer.sv
rtl/wiq_dispatch.sv
rtl/wiq_scoreboard.sv
rtl/wiq_window_entry.sv
rtl/wiq_window.sv
rtl/wiq_age_matrix.sv
rtl/wiq_select.sv
rtl/wiq_grant.sv
rtl/wiq_issue.sv
rtl/wiq_cluster.sv
tests/unit/wiq_cluster_unit_tb.sv
