# -----------------------------------------------------------------------------
# common.sdc  Constraints of wiq_cluster shared by every mode
# -----------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The mode
# file sets clk_period and its case analysis before this file. The port
# budgets are derived in the specification's section on partition port budgets.

# ================================================================ clocks

# ---------------------------------------------------------------- clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ================================================================ variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload register files have a single typical timing view that stands
# for every corner, so they take twice the derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ================================================================ drivers and loads

# Every input, the clock included, is driven by a small repeater of the top,
# and every output sees one repeater input beyond about 20 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ================================================================ port budgets

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk
set clk_outside [at_mean_arrival clk]

# Inputs from the top and the left neighbor, each registered at the edge
set edge_inputs [get_ports {
  rst_n flush bist_start
  ring_in_valid[*] ring_in_tag[*] far_valid[*] far_tag[*]
  scan_in[*]
}]
set_input_delay  {*}$clk_outside -max 800 $edge_inputs
set_input_delay  {*}$clk_outside -min 0   $edge_inputs

# Group bus from the top's Q3 registers, late and early budgets in ps. They
# come from flat timing of all four copies and keep at least 40 ps to the
# arrivals there. The top's flow holds its group-bus pins to them and reads
# them from this list.
set group_budgets {
  grp_valid          690  30
  grp_take[*]        530  30
  grp_slot_valid[*]  710  30
  grp_uop[*]         800  30
}
foreach {ports late early} $group_budgets {
  set_input_delay {*}$clk_outside -max $late  [get_ports $ports]
  set_input_delay {*}$clk_outside -min $early [get_ports $ports]
}

# Outputs to the top and the right neighbor
set north_outputs [get_ports {
  ring_out_valid[*] ring_out_tag[*] tag_valid[*] tag_value[*]
  crd_count[*] bist_done bist_fail[*]
  scan_out[*]
}]
set_output_delay {*}$clk_outside -max 700 $north_outputs
set_output_delay {*}$clk_outside -min 0   $north_outputs

# issue, through the top's port buffers on the south edge
set iss_outputs [get_ports {iss_valid[*] iss_uop[*]}]
set_output_delay {*}$clk_outside -max 520 $iss_outputs
set_output_delay {*}$clk_outside -min 0   $iss_outputs
