# ECO on the routed database: the last timing misses and router violations

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_step_corners 11_detail_route extraction
set report $build_dir/reports/12_eco
file mkdir $report
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
puts "eco: before, SS setup [slack_at SS max] ps, FF hold [slack_at FF min] ps"

# Timing on extracted wires, with hold as in repair_hold
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_after_routing $eco_setup_margin $hold_margin $setup_repair_options \
    [concat $route_options -output_drc $report/drc_repair.rpt]
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
check_placement

# Nets with router violations lose their wires and are routed again
set violations [route_violations $report/drc_before.rpt]
if {$violations > 0} {
    set marked {}
    set markers [open $report/drc_before.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $markers]] {
        dict set marked $name 1
    }
    close $markers
    foreach name [dict keys $marked] {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $violations router violations, [dict size $marked] nets routed again"
    detailed_route {*}$route_options -output_drc $report/drc_reroute.rpt
}

set violations [route_violations $report/drc.rpt]
puts "eco: $violations router violations"
save_step 12_eco

extract_for_timing
report_corners 12_eco
