# ==========================================================================
# hold_trim.tcl : surplus hold buffers on routed setup paths
# ==========================================================================

# A register whose clock comes early at SS and late at FF against the mean
# arrival can keep hold buffers from before routing that its routed path
# no longer needs, and the path then misses the setup margin, which the
# routed repair does not win back. The hold buffer next
# to the register is taken out while the path stays 10 ps above the hold
# margin, judged on the extracted wires with each buffer's own delay.
extract_parasitics {*}[timing_extraction_options] -ext_model_file $platform_dir/rcx_patterns.rules

proc pin_delay {from to kind} {
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $to arrival_${kind}_$edge] - [get_property $from arrival_${kind}_$edge])}]
  }
  return $delay
}

set trimmed 0
set late [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
            -slack_max [expr {$setup_margin + 3.0}]]
foreach path $late {
  set endpoint [get_property $path endpoint]
  set setup [get_property $endpoint slack_max]
  set hold  [get_property $endpoint slack_min]
  while {$setup < $setup_margin + 3.0} {
    set net [get_nets -of_objects $endpoint]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net]] != 2} break
    set buffer [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $buffer]]} break
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set hold_step [pin_delay $input $driver min]
    if {$hold - $hold_step < $hold_margin + 10.0} break
    set setup [expr {$setup + [pin_delay $input $driver max]}]
    set hold  [expr {$hold - $hold_step}]
    remove_buffers [get_full_name $buffer]
    incr trimmed
  }
}
puts "Surplus hold buffers taken out: $trimmed"
