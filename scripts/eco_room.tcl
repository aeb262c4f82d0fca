# Room for the ECO revision on a finished level, at one corner and mode
#
# Run in the layout tool from the repository's root, with BUILD_ROOT, LEVEL,
# CORNER (SS or FF) and MODE (func or shift) set. The level's own mode
# constraints are read, then the ECO's hold uncertainty and slew limit on top.
# It counts the endpoints that miss hold and the pins over the slew limit,
# takes one added or resized instance for each as the estimate, and ends with
# exit 1 if that exceeds the ECO's share of the level's instances or a figure
# can't be read.

source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set build_root $::env(BUILD_ROOT)
source flow/config/$level.tcl

# ECO limits: hold uncertainty and slew in ps, and the share of instances
# that the ECO may add, resize or move
set eco_hold_uncertainty [expr {[info exists ::env(ECO_HOLD_UNCERTAINTY)] ? $::env(ECO_HOLD_UNCERTAINTY) : 10.0}]
set eco_max_slew 100.0
set eco_share 0.04

# Finished netlist with its parasitics; a hardened block by its view
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty [macro_lib $macro $corner]
}
read_verilog $build_root/$level/13_finish.v
link_design $level

set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
source $rc_script
read_spef $build_root/$level/13_finish.spef
set_propagated_clock [all_clocks]

# Base figures, then the ECO's limits
set base_hold [sta::worst_slack_cmd min]
set base_hold_misses [sta::endpoint_violation_count min]
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
set_max_transition $eco_max_slew [current_design]
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set eco_hold [sta::worst_slack_cmd min]

set instances [llength [get_cells *]]
set room [expr {int(floor($eco_share * $instances))}]
set estimate [expr {$hold_misses + $slew_misses}]

puts [format "eco_room: %s %s %s base hold %.1f ps with %d misses" $level $mode $corner \
    [sta::time_sta_ui $base_hold] $base_hold_misses]
puts [format "eco_room: %s %s %s with %.0f ps hold uncertainty: hold %.1f ps, %d endpoints miss" $level $mode \
    $corner $eco_hold_uncertainty [sta::time_sta_ui $eco_hold] $hold_misses]
puts [format "eco_room: %s %s %s with a %.0f ps slew limit: %d pins over" $level $mode $corner $eco_max_slew \
    $slew_misses]
puts [format "eco_room: %s %s %s estimate %d of %d instances, room %d (%.0f%%)" $level $mode $corner \
    $estimate $instances $room [expr {100 * $eco_share}]]
if {$estimate > $room} {
    puts "eco_room: $level $mode $corner FAIL"
    exit 1
}
puts "eco_room: $level $mode $corner PASS"
