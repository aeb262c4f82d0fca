# Scan stitching by location, one clock domain per chain

source flow/common.tcl
open_step 6_global_place

set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[block] findInst [get_full_name $cell]]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Up the west half of a group and back down the east half, so that both ends
# of the chain lie at the same edge.
proc order_by_location {flops} {
    set placed [lsort -real -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $placed $half end]]
    return [lmap item [concat $west $east] {lindex $item 0}]
}

# A first synchronizer stage reads a register of another clock.
proc first_sync_stage {inst clock_name} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[$source findITerm SI] ne "NULL" && [dict get $::domain_of $source] ne $clock_name} {
            return 1
        }
    }
    return 0
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Buffers and ties left without a load once a scan output is taken over
proc sweep {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [$inst getMaster]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                sweep $input
            }
        }
    }
}

proc stitch {index flops clock_name} {
    set scan_in [[block] findBTerm "scan_in\[$index\]"]
    set scan_out [[block] findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port pair for chain $index"
    }

    # End away from a first synchronizer stage
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {$end > 0 && [first_sync_stage [lindex $flops $end] $clock_name]} {
        incr end -1
    }
    if {$end != $last} {
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
    }

    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Each stage inverts (QN), so an odd chain ends in an inverter and every
    # chain passes its data upright.
    set inverted [expr {[llength $flops] % 2}]
    if {$inverted} {
        set inverter [odb::dbInst_create [block] [$::db findMaster $::scan_inverter] "scan_out_inverter_$index"]
        lassign [[lindex $flops end] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $previous
        set previous [odb::dbNet_create [block] "scan_out_inverted_$index"]
        [$inverter findITerm Y] connect $previous
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep $old

    return [dict create chain $index clock $clock_name length [llength $flops] \
        end_inverter $inverted flops [lmap inst $flops {$inst getName}]]
}

# Domains
set domain_of [dict create]
set core [scan_flops_of core_clk]
set ring [scan_flops_of ring_clk]
foreach inst $core {
    dict set domain_of $inst core_clk
}
foreach inst $ring {
    if {[dict exists $domain_of $inst]} {
        error "scan_stitch: [$inst getName] is clocked by both clocks"
    }
    dict set domain_of $inst ring_clk
}

# Clock gates have no scan input and stay off the chains, because test_mode
# holds them open while the chains shift.
set total 0
set gates 0
foreach inst [[block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        incr gates
    } elseif {[$inst findITerm SI] ne "NULL"} {
        incr total
        if {![dict exists $domain_of $inst]} {
            error "scan_stitch: [$inst getName] has no clock"
        }
    }
}

# Core chains in vertical strips of equal flop counts, then the ring chain
set strips [lsort -real -index 1 [lmap inst $core {list $inst [lindex [centre $inst] 0]}]]
set chains {}
set count [llength $strips]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $count / $core_chains}]
    set last [expr {($k + 1) * $count / $core_chains - 1}]
    set group [lmap item [lrange $strips $first $last] {lindex $item 0}]
    lappend chains [stitch [expr {$core_chain_base + $k}] [order_by_location $group] core_clk]
}
lappend chains [stitch $ring_chain [order_by_location $ring] ring_clk]
global_connect

# Chain limits
set lengths [lmap chain [lrange $chains 0 end-1] {dict get $chain length}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "scan_stitch: %d flops, core chains %d to %d (spread %.1f%%), ring chain %d, %d clock gates off the chains" \
    $total $shortest $longest [expr {100 * $spread}] [dict get [lindex $chains end] length] $gates]
foreach chain $chains {
    if {[dict get $chain length] > $max_chain_length} {
        error "scan_stitch: chain [dict get $chain chain] has [dict get $chain length] flops"
    }
}
if {$spread > $max_chain_spread} {
    error "scan_stitch: core chains differ by [format %.1f [expr {100 * $spread}]]%"
}

# Chain list for the shift simulation
file mkdir $build_dir/scan
set out [open $build_dir/scan/chains.tcl w]
puts $out "# generated by flow/scan_stitch.tcl: one dict per chain, flops from scan_in to scan_out"
foreach chain $chains {
    puts $out [list lappend chains $chain]
}
close $out

save_step 7_scan_stitch
