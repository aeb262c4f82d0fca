# Clock trees, then timing repair against the built tree

source flow/common.tcl
source flow/corners.tcl
open_step_corners 8_detail_place

# Memory clock pins
# The tree builder would give the memories a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off the clock
# before the tree is built and get a leaf buffer of their own after it.
set macro_clock_pins {}
foreach clock_port {core_clk ring_clk} {
    set net [[block] findNet $clock_port]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $leaf_clocked_macros} {
            dict lappend macro_clock_pins $inst $clock_port $iterm
        }
    }
}
dict for {inst pins} $macro_clock_pins {
    foreach {clock_port iterm} $pins {
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Register leaves: buffers of the trees whose nets reach a flop's clock pin.
# The search stops at clock gates, because a memory hung on a leaf behind a
# gate would be clocked only while the gate is open, as the top's pilot
# memory was once, which its equivalence proof found.
proc register_leaves {port} {
    set leaves {}
    set front [list [[block] findNet $port]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set driver ""
            set flops 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {[$inst findITerm SI] ne "NULL"} {
                    incr flops
                } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            if {$driver ne "" && $flops} {
                lappend leaves $driver
            }
        }
        set front $next
    }
    return $leaves
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock_tree: [$inst getName] has no input"
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Supply stripe nearest to x beside a memory and its halo. The rails next
# to the halo are fed from one side only, so the memory's clock buffer, the
# strongest load on them, goes onto a stripe.
proc stripe_beside {inst x} {
    set box [$inst getBBox]
    set halo [dbu $::macro_halo]
    set best ""
    foreach swire [[[block] findNet VDD] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
            if {$centre > [$box xMin] - $halo && $centre < [$box xMax] + $halo} continue
            if {[$wire yMin] > [$box yMax] || [$wire yMax] < [$box yMin]} continue
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
                set best $centre
            }
        }
    }
    return $best
}

# Each memory's clock pins hang on a copy of the nearest leaf buffer,
# driven from that leaf's own source, because the pins' 25 fF each would
# slow a common leaf by some 50 ps.
set index 0
dict for {inst pins} $macro_clock_pins {
    set iterms {}
    set points {}
    foreach {clock_port iterm} $pins {
        lappend iterms $iterm
        lappend points {*}[centre_of [$iterm getBBox]]
    }
    set x [expr {([lindex $points 0] + [lindex $points end-1]) / 2}]
    set y [expr {([lindex $points 1] + [lindex $points end]) / 2}]
    set best ""
    foreach leaf [register_leaves $clock_port] {
        lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    foreach iterm $iterms {
        $iterm connect [input_net $best]
    }
    set stripe [stripe_beside $inst $x]
    if {$stripe ne ""} {
        set x $stripe
    }
    insert_buffer -buffer_cell [[$best getMaster] getName] \
        -load_pins [lmap iterm $iterms {pin_of $iterm}] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_regfile_$index -net_name clknet_regfile_$index
    puts [format "clock_tree: %s clocked beside leaf %s, %.1f um away" [$inst getName] [$best getName] \
        [microns $best_distance]]
    incr index
}

# Slice clock pins
# The tree builder hung the west slices on their own leaf buffers near the
# clock port and the east slices on one leaf at the far end of the spine, so
# the west slices' registers were clocked some 13 ps before the east ones
# and 21 ps before the spine registers that face them. The four pins are
# therefore taken off their leaves and driven through a symmetric branch.
proc tree_nets_above {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set net [input_net $driver]
    }
    return $nets
}

if {[info exists block_master]} {
    set block_pins {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $block_master} {
            lappend block_pins [$inst findITerm $block_clock_pin]
        }
    }
    set chains [lmap iterm $block_pins {tree_nets_above [$iterm getNet]}]
    set common ""
    foreach net [lindex $chains 0] {
        set shared 1
        foreach chain $chains {
            if {$net ni $chain} {
                set shared 0
            }
        }
        if {$shared} {
            set common $net
            break
        }
    }
    if {$common eq ""} {
        error "clock_tree: the slices' clock pins share no tree net"
    }

    # The branch adds two buffers below the shared net, so it may start a
    # level or more higher up, where the clock arrives that much earlier.
    set chain [lindex $chains 0]
    set up [expr {min([lsearch $chain $common] + $block_clock_levels_up, [llength $chain] - 1)}]
    set source [lindex $chain $up]

    set sum_x 0
    set sum_y 0
    foreach iterm $block_pins {
        set net [$iterm getNet]
        $iterm disconnect
        lassign [centre_of [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]

        # A leaf that drove only slice pins goes.
        if {$net ne $common && $net ne $source && [llength [$net getITerms]] == 1} {
            set leaf [[lindex [$net getITerms] 0] getInst]
            puts "clock_tree: leaf [$leaf getName] removed from the slice pins"
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
        }
        $iterm connect $source
    }
    set centre_x [expr {$sum_x / [llength $block_pins]}]
    set centre_y [expr {$sum_y / [llength $block_pins]}]

    # Two branch buffers on the spine's centre line, one under each column of
    # slices, and one buffer at the centre that drives both, so the four
    # wires match by symmetry. One buffer for all four pins made 234 ps edges.
    set branch_inputs {}
    foreach side {west east} {
        set pins {}
        set sum_x 0
        foreach iterm $block_pins {
            lassign [centre_of [$iterm getBBox]] x y
            if {($side eq "west") == ($x < $centre_x)} {
                lappend pins $iterm
                set sum_x [expr {$sum_x + $x}]
            }
        }
        set x [microns [expr {$sum_x / [llength $pins]}]]
        insert_buffer -buffer_cell $block_clock_buffer -load_pins [lmap iterm $pins {pin_of $iterm}] \
            -location [list $x [microns $centre_y]] -buffer_name clkbuf_slices_$side -net_name clknet_slices_$side
        # The new buffer drives the pins; its name carries a number.
        foreach driver [[[lindex $pins 0] getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend branch_inputs [pin_of [[$driver getInst] findITerm A]]
            }
        }
    }
    insert_buffer -buffer_cell $block_clock_buffer -load_pins $branch_inputs \
        -location [list [microns $centre_x] [microns $centre_y]] -buffer_name clkbuf_slices -net_name clknet_slices
    puts [format "clock_tree: %d slice clock pins driven from %s through a centre buffer at (%.1f, %.1f) um" \
        [llength $block_pins] [$source getName] [microns $centre_x] [microns $centre_y]]
}

# Long clock wires
# The root buffer sits at the clock pin on the west edge, and its only loads
# are the two buffers at the middle of the die that start the spine's tree
# and the slices' branch. That wire of some 150 um gave 105 ps edges, over
# the 100 ps slew limit, so a net whose loads lie far from their driver
# gets a repeater halfway, which delays all of its loads alike.
set long_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [centre_of [$driver getBBox]] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [centre_of [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > [dbu $clock_wire_reach]} {
        lappend long_nets [list $loads [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
    }
}
# A halfway point over a hardened block has no row under it, and the
# legalizer may find none near enough, so the repeater moves to the block's
# nearest edge and 2 um beyond.
proc clear_of_blocks {x y} {
    set gap [dbu 2.0]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $gap}] [expr {[$box xMin] - $gap}] $y] \
            [list [expr {[$box xMax] - $x + $gap}] [expr {[$box xMax] + $gap}] $y] \
            [list [expr {$y - [$box yMin] + $gap}] $x [expr {[$box yMin] - $gap}]] \
            [list [expr {[$box yMax] - $y + $gap}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

set index 0
foreach long $long_nets {
    lassign $long loads x y
    lassign [clear_of_blocks $x $y] x y
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm $loads {pin_of $iterm}] \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_repeater_$index -net_name clknet_repeater_$index
    [[lindex $loads 0] getNet] setSigType CLOCK
    puts [format "clock_tree: repeater %d at (%.1f, %.1f) um for %d loads" $index [microns $x] [microns $y] \
        [llength $loads]]
    incr index
}

# Clock buffers on stripes
# A clock buffer draws more current than any other cell. At 66% the tree put
# some beside a register file's halo, where the rails are fed from one side
# only, and one of them dropped 7.5 mV there. Every buffer of the trees moves
# to the nearest pair of M5 stripes in its row, where its rails meet the
# grid, and is fixed there before legalization. A buffer with no free pair
# within two stripe pitches, such as one that the tree builder left in a
# channel without rows, is left to legalization instead: the nearest free
# pair could be at the middle of the die.
set stripe_reach [expr {2 * [dbu [dict get $stripe_m5 pitch]]}]
proc stripe_centres {net} {
    set width [dbu [dict get $::stripe_m5 width]]
    set centres {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            if {[$wire xMax] - [$wire xMin] != $width} continue
            lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    return $centres
}

proc row_orient {x0 x1 y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return [$row getOrient]
        }
    }
    return ""
}

set power_stripes [stripe_centres VDD]
set ground_stripes [stripe_centres VSS]
set pitch [dbu [dict get $stripe_m5 pitch]]
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
set core_x [[[block] getCoreArea] xMin]

# Cells that legalization will not move, such as taps and row ends
set taken {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set moved 0
set left 0
foreach inst [[block] getInsts] {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
    lassign [centre_of $box] x

    # Pairs of a power and a ground stripe in this row, nearest first
    set pairs {}
    foreach power $power_stripes {
        lassign $power power_x bottom top
        if {$bottom > $y || $top < [$box yMax]} continue
        foreach ground $ground_stripes {
            lassign $ground ground_x bottom top
            if {$bottom > $y || $top < [$box yMax] || abs($ground_x - $power_x) >= $pitch / 2} continue
            set centre [expr {($power_x + $ground_x) / 2}]
            lappend pairs [list [expr {abs($centre - $x)}] $centre]
        }
    }
    foreach pair [lsort -real -index 0 $pairs] {
        if {[lindex $pair 0] > $stripe_reach} break
        set x0 [expr {$core_x + (([lindex $pair 1] - $width / 2 - $core_x) / $site) * $site}]
        set x1 [expr {$x0 + $width}]
        set orient [row_orient $x0 $x1 $y]
        if {$orient eq ""} continue
        set clear 1
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                set clear 0
            }
        }
        if {!$clear} continue
        dict lappend taken $y [list $x0 $x1]
        # A repeater comes unflipped from its insertion.
        $inst setOrient $orient
        $inst setLocation $x0 $y
        $inst setPlacementStatus FIRM
        incr moved
        break
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        incr left
    }
}
puts "clock_tree: $moved clock buffers fixed on stripe pairs, $left left to legalization"

# Long clock wires at double width
# Where a tree buffer's farthest load lies beyond the trunk reach, as on the
# ring clock's second level, which drives buffers 170 um apart on both sides
# of the spine (127 ps at its far end after routing), and on the root
# repeater's 86 um to the middle of the die (107 ps), the net is routed at
# twice the layers' width and spacing. Its delay to every load shrinks
# alike, so the tree's balance holds, which more repeaters would not keep.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [centre_of [$driver getBBox]] driver_x driver_y
    set farthest 0
    foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getBBox]] x y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest > [dbu $clock_trunk_reach]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock_tree: $trunk_nets clock nets at double width and spacing"

# Port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints_again

# Repair
# The port buffers stay, but their nets may take repeaters.
unset_dont_touch [get_cells port_buffer_*]
repair_design_rules
set_dont_touch [get_cells port_buffer_*]
repair_timing -setup {*}$setup_repair_options -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 9_clock_tree

save_step 9_clock_tree
