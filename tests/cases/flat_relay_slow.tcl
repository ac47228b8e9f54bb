# -----------------------------------------------------------------------------
# flat_relay_slow.tcl  Relay flops 600 ps slower from clock to output
# -----------------------------------------------------------------------------
# fails flat/func/slow/setup/relay_out

foreach cell [get_cells {u_tag_relay.relay_*}] {
  set name [get_full_name $cell]
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set_assigned_delay -corner slow -cell -from [get_pins $name/CLK] -to $output 600
  }
}
