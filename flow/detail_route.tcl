# Detailed routing, then timing repair on extracted wires

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_step_corners 10_global_route global_routing

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build_dir/10_global_route.guide
set report $build_dir/reports/11_detail_route
file mkdir $report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report/drc_first.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires, hold as in repair_hold
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_after_routing $setup_margin $hold_margin $setup_repair_options \
    [list -output_drc $report/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
check_placement

# Router check, then the database before extraction, which drops the
# router's patches
set violations [route_violations $report/drc.rpt]
puts "detail_route: $violations router violations"
save_step 11_detail_route

extract_for_timing
report_corners 11_detail_route
