# -----------------------------------------------------------------------------
# flat_top_register_late.tcl  One top register clocked 60 ps late
# -----------------------------------------------------------------------------
# fails flat/clock/top_skew

set register [get_cells {u_steer.skid_valid*}]
set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
set_assigned_delay -corner slow -net -from $driver -to $clock_pin 60
