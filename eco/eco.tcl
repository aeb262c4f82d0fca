# ECO revision of a routed level, read from BASE_ROOT and written to
# BUILD_ROOT, where a hardened block's views are the ECO revision's

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1

# ECO mode constraints in place of the base's
proc read_constraints {} {
    read_sdc eco/constraints/$::level.func.sdc
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc read_constraints_again {} {
    read_sdc eco/constraints/$::level.func.sdc
    set_max_transition $::flow_max_slew [current_design]
}

# Hold ends below zero and pins over the ECO's slew limit, with the scan
# enable held as in functional mode and then free for the shift paths
proc count_misses {label} {
    set_max_transition $::eco_max_slew [current_design]
    set slew [sta::max_slew_violation_count]
    set held [sta::endpoint_violation_count min]
    set held_hold [lmap corner $::timing_corners {slack_at $corner min}]
    unset_case_analysis [get_ports scan_en]
    set free [sta::endpoint_violation_count min]
    set free_hold [lmap corner $::timing_corners {slack_at $corner min}]
    set_case_analysis 0 [get_ports scan_en]
    set_max_transition $::flow_max_slew [current_design]
    puts "eco: $label, $held hold ends miss with scan_en at 0 and $free with it free, $slew pins over\
        $::eco_max_slew ps"
    foreach corner $::timing_corners held_slack $held_hold free_slack $free_hold {
        puts "eco: $label, $corner setup [slack_at $corner max] ps, hold $held_slack ps ($free_slack ps with\
            scan_en free)"
    }
    return [list $held $free $slew]
}

# Pins of each signal net, to find the nets that the repair rewired
proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set eco_max_slew 100
set eco_share 0.04

# Base database, timed on extracted wires. The ECO starts before fill
# (12_eco), which differs from the finished base only by its fillers, so
# new and resized cells find free sites without fillers being removed and
# counted as changes, and fill is laid once over the final placement.
set eco_dir $build_dir
set build_dir $::env(BASE_ROOT)/$level
open_step_corners 12_eco extraction
set build_dir $eco_dir
file mkdir $build_dir
set report $build_dir/reports/eco
file mkdir $report
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Base places and pins
set base_places {}
set base_instances 0
set sequential 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    dict set base_places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr base_instances
    if {[$master isSequential]} {
        incr sequential
    }
}
set base_pins [net_pins]
set base_violations [route_violations $report/drc_base.rpt]
puts "eco: base has $base_instances instances besides taps, $sequential of them sequential, and\
    $base_violations router violations"

set before [count_misses before]
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -format end > $report/hold_before.rpt
report_check_types -max_slew -max_count 20 > $report/slew_before.rpt

# The clock tree, its nets and the flops stay as they are.
set clock_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
puts "eco: [llength $clock_nets] clock nets held"

# Repair in one incremental routing session: slew, then setup where a
# block's new views cost some, then hold. Only the ends under the hold
# margin are padded, and only up to it, because padding on a port path adds
# to the clock to output that the level above counts on.
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options -setup_margin $eco_setup_margin -skip_cell_moves \
    -skip_placing_again -skip_last_gasp -copy_registers off
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $eco_setup_margin \
    -skip_cell_moves -skip_placing_again
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $eco_setup_margin \
    -skip_cell_moves -skip_placing_again
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# Legalize the new and resized cells around the others, which are locked
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $base_places $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Changes against the base
set added 0
set resized 0
set moved 0
set flops_moved 0
set changed_insts {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base_places $name]} {
        incr added
        continue
    }
    lassign [dict get $base_places $name] base_master x y orient
    if {$master ne $base_master} {
        incr resized
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        if {[[$inst getMaster] isSequential]} {
            incr flops_moved
        }
    }
}
set removed 0
foreach name [dict keys $base_places] {
    if {[[block] findInst $name] eq "NULL"} {
        incr removed
    }
}

# Nets whose pins changed lose their wires and are routed again. A cell
# that moved or changed size has its pins elsewhere, so its nets count too.
set eco_pins [net_pins]
set rerouted {}
dict for {name pins} $eco_pins {
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
        dict set rerouted $name 1
    }
}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    lassign [dict get $base_places $name] base_master x y orient
    if {[[$inst getMaster] getName] eq $base_master && [list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    if {$name in $clock_nets} {
        error "eco: clock net $name changed"
    }
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changes [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changes / $base_instances}]
puts [format "eco: %d added, %d resized, %d moved, %d removed: %d of %d instances (%.2f%%, limit %.0f%%)" \
    $added $resized $moved $removed $changes $base_instances $share [expr {100 * $eco_share}]]
puts "eco: $flops_moved flops moved, [dict size $rerouted] nets routed again"

# The router also works on every net that has a marker, so it runs only
# when some net lost its wires.
global_route -end_incremental -congestion_report_file $report/congestion.rpt
if {[dict size $rerouted] > 0} {
    detailed_route {*}$route_options -output_drc $report/drc_route.rpt
}
set violations [route_violations $report/drc.rpt]
puts "eco: $violations router violations, $base_violations in the base"

# Fill and the ECO revision's database
filler_placement $filler_cells
global_connect
check_placement
set unrouted 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $unrouted unrouted nets"
save_step 13_finish
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $build_dir/13_finish.v

# Parasitics, read back for the figures after the ECO
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/13_finish.spef
read_spef $build_dir/13_finish.spef
set after [count_misses after]
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack -format end > $report/hold_after.rpt
report_check_types -max_slew -max_count 20 > $report/slew_after.rpt
report_corners 13_finish

# GDS, with each hardened block's own from the ECO revision
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macros {macro_lef $macro}]]
set layouts [lmap lef $cell_lefs {regsub {/lef/(.*)_1x_(.*)\.lef$} $lef {/gds/\1_\2.gds}}]
foreach macro $macros {
    set block_layout $::env(BUILD_ROOT)/$macro/13_finish.gds
    if {[file exists $block_layout]} {
        lappend layouts $block_layout
    }
}
puts [exec klayout -zz -r flow/gds.py -rd def_file=$build_dir/13_finish.def -rd out=$build_dir/13_finish.gds \
    -rd tech=$platform_dir/KLayout/asap7.lyt -rd lefs=$lefs -rd layouts=$layouts \
    -rd allow_empty=$gds_allow_empty 2>@1]

# The ECO fails on a change beyond its share, a flop moved, a miss left or a
# router violation that the base did not have; its files stay for the record.
set failed 0
if {$share > 100 * $eco_share || $flops_moved > 0 || $violations > $base_violations || $unrouted > 0} {
    set failed 1
}
if {[lindex $after 0] > 0 || [lindex $after 1] > 0 || [lindex $after 2] > 0} {
    set failed 1
}
foreach corner $timing_corners {
    if {[slack_at $corner max] < 0} {
        set failed 1
    }
}
if {$failed} {
    puts "eco: $level FAIL"
    exit 1
}
puts "eco: $level PASS"
