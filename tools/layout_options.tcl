# -----------------------------------------------------------------------------
# layout_options.tcl  Options of the layout tool beyond OpenROAD's
# -----------------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it.
proc tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# An ECO round changes only a few cells for setup, and pads only the ends
# that miss hold.
proc eco_setup_options {} {
  return {-few_cells}
}

# Setup repair on global routes otherwise sizes every cell for slack and
# area together, most of them on paths that met, and in release 2.0 grew
# 1,734 of them at the top. With -few_cells it changes the cells of failing
# paths alone.
proc route_setup_options {} {
  return {-few_cells}
}

proc eco_hold_options {} {
  return {-hold_missed_only}
}

# laypnr's estimates foretell its extraction once the kit's rules are read,
# and -flow keeps them in force over the platform's setRC.tcl.
proc estimate_rules {rules} {
  set_extraction_rules_file -flow $rules
}
