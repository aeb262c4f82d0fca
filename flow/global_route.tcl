# Global routing, timing repair on its wires, antenna check

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_step_corners 9_clock_tree placement

set_routing_layers -signal $signal_layers -clock $clock_layers
set report $build_dir/reports/10_global_route
file mkdir $report

# The router stops with an error on any overflow that it can't remove, so a
# saved step has none.
global_route -congestion_report_file $report/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_touch [get_cells port_buffer_*]
repair_design_rules
set_dont_touch [get_cells port_buffer_*]
repair_timing -setup {*}$setup_repair_options -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report/congestion.rpt
check_placement

# Antennas
set antennas [check_antennas -report_file $report/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $report/antenna.rpt]
}
puts "global_route: $antennas antenna violations"

estimate_parasitics -global_routing
report_corners 10_global_route

write_guides $build_dir/10_global_route.guide
save_step 10_global_route
