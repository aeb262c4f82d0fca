# Power grid

source flow/common.tcl
open_step 3_macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc stripe {grid layer shape args} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $shape width] \
        -spacing [dict get $shape spacing] -pitch [dict get $shape pitch] \
        -offset [dict get $shape offset] {*}$args
}

# Pin shapes that lie inside another one, such as the stubs that pdngen
# leaves at the edges, and the rest cut into pieces of at most length
proc within_others {shapes} {
    set outer {}
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set inside 0
        foreach other $shapes {
            if {$other eq $shape} continue
            lassign $other a0 b0 a1 b1
            if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend outer $shape
        }
    }
    return $outer
}

proc segments {shapes length} {
    set pieces {}
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set start [expr {$horizontal ? $x0 : $y0}]
        set end [expr {$horizontal ? $x1 : $y1}]
        set count [expr {max(1, int(ceil(double($end - $start) / $length)))}]
        for {set k 0} {$k < $count} {incr k} {
            set from [expr {$start + ($end - $start) * $k / $count}]
            set to [expr {$start + ($end - $start) * ($k + 1) / $count}]
            lappend pieces [expr {$horizontal ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}]
        }
    }
    return $pieces
}

source flow/power_$level.tcl

pdngen

# pdngen also makes supply pins of every grid shape that meets the die edge,
# such as the ends of the M1 rails, so only the pin layer's shapes are kept.
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    if {[llength $kept] == 0} {
        error "power: [$bterm getName] has no pin on $supply_pin_layer"
    }

    # A hardened level's pins are cut into segments along the stripes.
    # Sign-off's IR analysis of the level above feeds a block's current in at
    # one point of each pin shape, so a whole stripe took it all in at its
    # middle and its two ends. Segments spread it along the stripe, as the
    # block draws it.
    if {[info exists supply_pin_segment]} {
        set kept [segments [within_others $kept] [dbu $supply_pin_segment]]
    }
    set bpin [odb::dbBPin_create $bterm]
    set layer [[[ord::get_db] getTech] findLayer $supply_pin_layer]
    foreach shape $kept {
        odb::dbBox_create $bpin $layer {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "power: [$bterm getName] keeps [llength $kept] pin shapes on $supply_pin_layer"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_step 4_power
