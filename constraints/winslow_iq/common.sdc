# -----------------------------------------------------------------------------
# common.sdc  Constraints of winslow_iq shared by every mode
# -----------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The mode
# file sets clk_period and scan_delay, and its case analysis, before this file.

set async_bound 1111.1

# ================================================================ clocks

# ---------------------------------------------------------------- clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

# ================================================================ variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue register files have a single typical timing view that stands for
# every corner, so they take twice the derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ================================================================ drivers and loads

# Every input, the clocks included, is driven by a neighbor's small repeater,
# and every output sees one repeater input beyond about 20 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ================================================================ port budgets

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
set clk_outside [at_mean_arrival clk]

# decoded groups
set dec_inputs [get_ports {dec_valid dec_slot_valid[*] dec_uop[*]}]
set_input_delay  {*}$clk_outside -max 500 $dec_inputs
set_input_delay  {*}$clk_outside -min 0   $dec_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports dec_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports dec_ready]

# issue
set iss_outputs [get_ports {iss_valid[*] iss_uop[*]}]
set_output_delay {*}$clk_outside -max 445 $iss_outputs
set_output_delay {*}$clk_outside -min 0   $iss_outputs

# writeback ready updates
set wb_inputs [get_ports {wb_valid[*] wb_tag[*]}]
set_input_delay  {*}$clk_outside -max 555 $wb_inputs
set_input_delay  {*}$clk_outside -min 0   $wb_inputs

# flush
set_input_delay  {*}$clk_outside -max 500 [get_ports flush]
set_input_delay  {*}$clk_outside -min 0   [get_ports flush]

# scan chains
set_input_delay  {*}$clk_outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside -min 0           [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0           [get_ports {scan_out[*]}]

# register port
set rp_inputs  [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set rp_outputs [get_ports {rp_ack rp_rdata[*]}]

# The register port has no clock. rp_req enters through a two-flop synchronizer
# and the requester holds the other inputs from before rp_req rises until
# rp_ack, so one clk period bounds each input path and hold does not apply.
set_max_delay -ignore_clock_latency $async_bound -from $rp_inputs
set_false_path -hold -from $rp_inputs

# rp_ack and rp_rdata leave clk flops for a requester that synchronizes
# rp_ack, so one clk period bounds their skew and hold does not apply.
set_max_delay -ignore_clock_latency $async_bound -to $rp_outputs
set_false_path -hold -to $rp_outputs

# ---------------------------------------------------------------- tck
set tck_outside [at_mean_arrival tck]

# TAP
set_input_delay  {*}$tck_outside -max 8000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0    [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0    [get_ports tdo]

# trst_n is asserted at any time and released while tms holds the controller in
# Test-Logic-Reset, where no TAP register changes, so only its delay is bounded.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ---------------------------------------------------------------- tck and clk

# The BIST start level enters clk through the two-flop start synchronizer.
# The bound keeps its delay within one clk period, and hold does not apply.
set start_first_stage [get_cells {u_start_sync.first_stage*}]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks tck] -to $start_first_stage
set_false_path -hold -from [get_clocks tck] -to $start_first_stage

# Done enters tck through the TAP's done synchronizer, and the fail bits are
# captured only once the synchronized done is high, when they no longer change.
# The bound keeps both within one clk period, and hold does not apply.
set status_capture [get_cells {u_tap.u_done_sync.first_stage* u_tap.data_shift*}]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk] -to $status_capture
set_false_path -hold -from [get_clocks clk] -to $status_capture
