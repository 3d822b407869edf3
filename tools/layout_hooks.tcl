# ==========================================================================
# layout_hooks.tcl : layout tool's own commands under plain names
# ==========================================================================
# flow/setup.tcl sources this file, so every layout script and the target
# checks' sessions have these procedures. tools/README.rst gives what an
# OpenROAD-only flow runs in the place of each.

# --------------------------------------------------------------------------
# Repair policy
# --------------------------------------------------------------------------
# keep_logic: no pin swaps, rebuilt cones or dropped inverters
# close_reachable: setup repair goes on past an end that stays missed
proc set_repair_policy {args} {
  set options {}
  foreach word $args {
    switch -- $word {
      keep_logic      { lappend options -keep_logic 1 }
      close_reachable { lappend options -close_reachable 1 }
      default         { error "set_repair_policy: no policy named $word" }
    }
  }
  set_opt_config {*}$options
}

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
proc repair_extracted_timing {setup_margin hold_margin extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args
}

# --------------------------------------------------------------------------
# Wiring faults of a routed database
# --------------------------------------------------------------------------
proc count_wiring_faults {} {
  return [check_wiring]
}

# --------------------------------------------------------------------------
# Options that only this tool's commands take
# --------------------------------------------------------------------------
# global_placement: the placer's seed, fixed so that a build repeats
proc placement_seed_options {seed} {
  return [list -random_seed $seed]
}

# detailed_route: wall time after which routing stops
proc route_time_options {seconds} {
  return [list -droute_time_limit $seconds]
}

# extract_parasitics: for the timer alone, without a list of couplings
proc timing_extraction_options {} {
  return [list -for_timing]
}

# repair_timing: no standing cell is moved
proc repair_in_place_options {} {
  return [list -skip_cell_moves]
}
