# Slow and fast corners in one session, for the steps from the clock tree on

set timing_corners {SS FF}

# The register file's typical view stands for both corners. Port budgets
# count from the mean clock arrival, so behind the tree the constraints are
# read once for the clocks and again once the wires are known.
proc open_step_corners {name {parasitics placement}} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib [cell_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro $::macros {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
    read_db $::build_dir/$name.odb

    # The layout tool's own settings
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }

    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set ::clock_tree_built 0
    read_constraints
    set_max_transition $::flow_max_slew [current_design]
    set_wire_rc -clock -layer $::clock_wire_layer
    if {$built} {
        estimate_wires $parasitics
        set ::clock_tree_built 1
        read_constraints_again
    }
}

# The same constraints behind the tree, which bring the port budgets to the
# mean clock arrival. The flow's slew limit is set again after them.
proc read_constraints_again {} {
    read_sdc constraints/$::level.func.sdc
    set_max_transition $::flow_max_slew [current_design]
}

proc estimate_wires {parasitics} {
    switch $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extraction {
            extract_for_timing
        }
        default {
            error "estimate_wires: no parasitics of kind $parasitics"
        }
    }
}

proc slack_at {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::format_time [sta::worst_slack_scene $scene $side] 1]
}

# Hold repair with the scan enable free, so that the shift paths through
# the scan inputs are padded as well
proc repair_hold {margin} {
    unset_case_analysis [get_ports scan_en]
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
    set_case_analysis 0 [get_ports scan_en]
}

# Figures of a step at both corners, beside those of report_step
proc report_corners {name} {
    report_step $name

    set report $::build_dir/reports/$name
    foreach corner $::timing_corners {
        report_checks -path_delay min -scenes $corner -group_path_count $::report_paths -sort_by_slack \
            -format end > $report/hold_ends_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack \
            -fields {slew cap fanout} > $report/hold_paths_$corner.rpt
        report_clock_skew -scenes $corner > $report/skew_$corner.rpt
        report_clock_skew -hold -scenes $corner >> $report/skew_$corner.rpt
        report_clock_latency -scenes $corner > $report/latency_$corner.rpt
        puts "$name: $corner setup [slack_at $corner max] ps, hold [slack_at $corner min] ps"
    }
    report_electrical $report/electrical.rpt
    free_test_controls
    report_check_types -max_slew -max_count 5 > $report/slew.rpt
    hold_test_controls

    # Hold buffers, which the repair names hold*, and utilization
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set cells 0
    set all_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_SPACER"} continue
        set all_area [expr {$all_area + $area}]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    puts [format "%s: %d cells, utilization %.1f%%, %d hold buffers, %.2f um2, %.2f%% of cell area" $name \
        $cells [expr {100.0 * $all_area / $core_area}] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
}
