# Set-up common to the layout steps

set level $::env(LEVEL)
set build_dir $::env(BUILD_ROOT)/$level
source flow/platform.tcl
source flow/config/$level.tcl

proc read_libraries {corner} {
    foreach lib [cell_libs $corner] {
        read_liberty $lib
    }
    foreach macro $::macros {
        read_liberty [macro_lib $macro $corner]
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macros {
        read_lef [macro_lef $macro]
    }
}

proc read_constraints {} {
    read_sdc constraints/$::level.func.sdc
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc open_step {name} {
    read_libraries SS
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_step {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDefUnits]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDefUnits])}]
}

# Design rules with the test controls free
# The mode constraints hold scan_en and test_mode constant, and a constant
# net has no edge for the repair to see, while sign-off still checks its
# slew. Their trees are repaired like any other net.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc hold_test_controls {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc repair_design_rules {} {
    free_test_controls
    repair_design
    hold_test_controls
}

proc report_electrical {file} {
    free_test_controls
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    hold_test_controls
}

# Worst paths and totals of a step, for the run record
proc report_step {name} {
    set report $::build_dir/reports/$name
    file mkdir $report
    report_worst_slack -max > $report/wns.rpt
    report_tns > $report/tns.rpt
    report_checks -path_delay max -group_path_count $::report_paths -sort_by_slack -format end > $report/setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report/setup_paths.rpt
    report_design_area > $report/area.rpt
    report_electrical $report/electrical.rpt
    check_setup -verbose > $report/check_setup.rpt

    # Threshold flavours of the standard cells
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "%s: %d cells, %.1f%% SLVT" $name $cells [expr {100.0 * $slvt / $cells}]]
    puts "$name: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Spine and middle channel of a level built around hardened blocks
proc spine_span {} {
    set master [[ord::get_db] findMaster $::block_master]
    set bottom [expr {$::edge_rows * $::row_height + [microns [$master getHeight]]}]
    return [list $bottom [expr {$bottom + $::spine_rows * $::row_height}]]
}

proc middle_channel {} {
    set master [[ord::get_db] findMaster $::block_master]
    set west [expr {$::edge_sites * $::site_width + [microns [$master getWidth]]}]
    return [list $west [expr {$west + $::middle_sites * $::site_width}]]
}
