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
set every_gain [expr {[info exists eco_every_gain] && $eco_every_gain}]
repair_after_routing $eco_setup_margin $hold_margin $setup_repair_options \
    [concat $route_options -output_drc $report/drc_repair.rpt] $every_gain
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
check_placement

# Flop thresholds
# A flop's clock pin draws about 15% less in RVT than in LVT, and clock pins
# are most of the standard cells' power. A flop whose data input and output
# both keep this much setup slack at SS takes the RVT cell of the same size
# and pins, which needs no new route. Flops whose own checks then miss the
# margins go back, with the scan enable free so that shift hold counts too,
# and so do flops whose weaker output leaves a pin of its net over the slew
# limit.
proc flop_slacks {inst} {
    set setup 1e6
    set hold 1e6
    foreach pin [get_pins -of_objects $inst] {
        set name [get_property $pin lib_pin_name]
        if {$name in {D QN}} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $setup} {
                set setup $slack
            }
        }
        if {$name in {D SI}} {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold} {
                set hold $slack
            }
        }
    }
    return [list $setup $hold]
}

proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "output"} continue
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -of_objects $net] {
                set slew [get_property $load slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
    }
    return $worst
}

# A flop that launches onto an output port, directly or through buffers and
# inverters, keeps LVT where flop_swap_keeps_outputs is set. The slice's
# output slack is measured against its budget, while the top's paths behind
# those ports take more than the budget leaves them.
proc drives_output {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
        foreach out [[$load getInst] getITerms] {
            if {[$out isOutputSignal] && [drives_output $out [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc launches_output {name} {
    foreach iterm [[[block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [drives_output $iterm 4]} {
            return 1
        }
    }
    return 0
}

if {[info exists flop_swap_slack]} {
    unset_case_analysis [get_ports scan_en]
    set swapped {}
    set kept_for_ports 0
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(SDFHx\d_ASAP7_75t_)L$} $master -> stem]} continue
        if {[lindex [flop_slacks $inst] 0] < $flop_swap_slack} continue
        if {[info exists flop_swap_keeps_outputs] && [launches_output [get_full_name $inst]]} {
            incr kept_for_ports
            continue
        }
        replace_cell $inst ${stem}R
        lappend swapped $inst
    }
    set chosen [llength $swapped]
    for {set round 0} {$round < 3} {incr round} {
        set kept {}
        set back 0
        foreach inst $swapped {
            lassign [flop_slacks $inst] setup hold
            if {$setup < $eco_setup_margin || $hold < $hold_margin || [output_slew $inst] > $flow_max_slew} {
                replace_cell $inst [string range [get_property $inst ref_name] 0 end-1]L
                incr back
            } else {
                lappend kept $inst
            }
        }
        set swapped $kept
        if {$back == 0} break
    }
    set_case_analysis 0 [get_ports scan_en]
    puts "eco: [llength $swapped] flops to RVT of $chosen chosen, $kept_for_ports kept for their output ports, SS setup [slack_at SS max] ps, FF hold [slack_at FF min] ps"
}

# Changed cells take a legal place while every other cell stays where it is,
# and only their nets are routed again. The caller starts the incremental
# global route before it changes anything.
proc settle_and_route {changed drc_report} {
    set keep {}
    foreach name $changed {
        dict set keep $name 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {![dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $changed {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -congestion_report_file $::report/congestion.rpt
    detailed_route {*}$::route_options -output_drc $drc_report
    check_placement
}

# Clock drivers over the slew limit
# Halfway to the mean of its loads, a long clock net's repeater can still be
# some 100 um from one load: the slices' centre buffer saw 106 ps edges at
# sign-off. The driver of a clock net with a pin over the flow's limit takes
# the next stronger buffer.
set stronger {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set worst [output_slew [sta::db_inst_to_sta $driver]]
    if {$worst <= $flow_max_slew} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $stronger $master]} {
        puts "eco: clock net [$net getName] reaches [format %.1f $worst] ps, and its driver $master has no stronger buffer"
        continue
    }
    lappend upsized [list [$driver getName] $master [dict get $stronger $master] [$net getName] $worst]
}
if {[llength $upsized] > 0} {
    global_route -start_incremental
    foreach change $upsized {
        lassign $change name from to net slew
        replace_cell [sta::db_inst_to_sta [[block] findInst $name]] $to
        puts [format "eco: clock driver %s from %s to %s, its net %s reached %.1f ps" $name $from $to $net $slew]
    }
    settle_and_route [lmap change $upsized {lindex $change 0}] $report/drc_clock.rpt
}

# Port buffers
# Placement's timing repair can leave a port on a lone buffer of its own,
# which the port buffer step then keeps, and a later repair can take that
# buffer out, so that the port meets logic. Each such port gets a buffer
# beside its pin again, and only the nets that it touches are routed again.
# A hold buffer or an inverter at the port serves as well as a buffer.
proc buffer_like {iterm} {
    return [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]
}
proc port_buffered {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![buffer_like $iterm]} {
                return 0
            }
        }
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![buffer_like $iterm]} {
            return 0
        }
    }
    return 1
}
set bare {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $unbuffered_ports} continue
    if {[$bterm getNet] ne "NULL" && ![port_buffered $bterm]} {
        lappend bare $bterm
    }
}
if {[llength $bare] > 0} {
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    set index 0
    foreach bterm $bare {
        set net [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set target [list -load_pins [get_ports [$bterm getName]]]
        } else {
            set target [list -net [get_nets [$net getName]]]
        }
        insert_buffer {*}$target -buffer_cell $port_buffer -location $location \
            -buffer_name port_buffer_eco_$index -net_name port_net_eco_$index
        incr index
    }
    set added {}
    foreach inst [[block] getInsts] {
        if {![dict exists $places [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    settle_and_route $added $report/drc_ports.rpt
    puts "eco: [llength $bare] ports met logic and got a buffer: [lmap bterm $bare {$bterm getName}]"
}

# Nets with router violations lose their wires and are routed again
proc marked_nets {report} {
    set marked {}
    set markers [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $markers]] {
        dict set marked $name 1
    }
    close $markers
    return [dict keys $marked]
}

proc reroute {names} {
    foreach name $names {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}

set violations [route_violations $report/drc_before.rpt]
if {$violations > 0} {
    set marked [marked_nets $report/drc_before.rpt]
    puts "eco: $violations router violations, [llength $marked] nets routed again"
    reroute $marked
    detailed_route {*}$route_options -output_drc $report/drc_reroute.rpt
    set violations [route_violations $report/drc_reroute_check.rpt]
}

# A marker that stays lies where another net holds the track that the marked
# net needs. Two nets that swap tracks gave two cuts of one net 48 nm apart,
# so every net whose wires reach within 0.2 um of the marker is routed again
# with it.
if {$violations > 0} {
    set markers [open $report/drc_reroute_check.rpt]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $markers]]
    close $markers
    set around {}
    foreach {match x0 y0 x1 y1} $boxes {
        set x0 [dbu [expr {$x0 - 0.2}]]
        set y0 [dbu [expr {$y0 - 0.2}]]
        set x1 [dbu [expr {$x1 + 0.2}]]
        set y1 [dbu [expr {$y1 + 0.2}]]
        foreach net [[block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            set box [[$net getWire] getBBox]
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                dict set around [$net getName] 1
            }
        }
    }
    puts "eco: $violations router violations left, [dict size $around] nets around them routed again"
    reroute [dict keys $around]
    detailed_route {*}$route_options -output_drc $report/drc_around.rpt
}

set violations [route_violations $report/drc.rpt]
puts "eco: $violations router violations"
save_step 12_eco

extract_for_timing
report_corners 12_eco
