# Electrical and setup repair, then legal placement

source flow/common.tcl
open_step 7_scan_stitch
set_max_transition $placement_max_slew [current_design]

estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own beside its pin, so that
# its outside load or drive meets one known cell over a short wire. A port
# that already drives, or is driven by, a lone buffer keeps it. An output's
# buffer drives the port alone: a scan output shares its net with the last
# flop's functional loads, and a buffer after that flop put the chain's
# outside load on a functional path.
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
set added 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $unbuffered_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set target [list -load_pins [get_ports [$bterm getName]]]
    } else {
        set target [list -net [get_nets [$net getName]]]
    }
    insert_buffer {*}$target -buffer_cell $port_buffer -location $location \
        -buffer_name port_buffer_$added -net_name port_net_$added
    incr added
}
puts "detail_place: $added port buffers added"
# Timing repair would otherwise take them out again as needless buffers.
set_dont_touch [get_cells port_buffer_*]

# Slew, load and fan-out, which also builds the scan enable's buffer tree
repair_design_rules

# Spread the new buffers, which would otherwise pack the rows next to the
# nets they split, mostly along the port edge.
global_placement -incremental -density $place_density
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_step 8_detail_place

# Scan enable tree
set loads 0
foreach iterm [[[block] findNet scan_en] getITerms] {
    if {[$iterm isInputSignal]} {
        incr loads
    }
}
puts "detail_place: scan_en drives $loads pins directly"

# Utilization as placed, macros and taps included
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [[block] getCoreArea]
puts [format "detail_place: utilization %.1f%%" [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]

save_step 8_detail_place
