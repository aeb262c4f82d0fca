# Slice pins: every signal on the south edge, the ring on the west edge

# Tap and gradient bits of one output and stream, each tap bit beside its gradient bit
proc tap_pairs {output stream} {
    set pins {}
    for {set t 0} {$t < $::taps} {incr t} {
        set b [expr {($output * 4 + $stream) * $::taps + $t}]
        for {set k 0} {$k < 8} {incr k} {
            set bit [expr {$b * 8 + $k}]
            lappend pins "tap_h\[$bit\]" "grad_pg\[$bit\]"
        }
    }
    return $pins
}

set core [[block] getCoreArea]
set width [microns [$core dx]]
set taps [expr {[llength [get_ports win_xi*]] / 6}]
set band [expr {($width - $center_strip_width) / 4}]
set sram_width [microns [[[ord::get_db] findMaster $sram_master] getWidth]]

# The M5 stripes drop via stacks to the rails of the bottom row, whose M3
# pads sit at the edge, so M3 pins keep off the stripes as M5 pins do.
set keepouts [concat [stripe_keepouts M5 $stripe_m5 $width] [stripe_keepouts M3 $stripe_m5 $width]]

# Stream bands
for {set j 0} {$j < 4} {incr j} {
    set west [expr {$j * $band + ($j >= 2 ? $center_strip_width : 0)}]
    set east [expr {$west + $band}]
    set middle [expr {($west + $east) / 2}]
    set shadow [list [expr {$middle - $sram_width / 2 - $macro_halo}] [expr {$middle + $sram_width / 2 + $macro_halo}]]
    set from [expr {max($west, $pin_corner_gap)}]
    set to [expr {min($east, $width - $pin_corner_gap)}]
    set slots [edge_slots south $from $to $south_pin_layers $south_pin_spacing [concat [list M3 $shadow] $keepouts]]

    set first {}
    set last {}
    foreach output {0 1} {
        lappend first {*}[tap_pairs $output $j]
    }
    foreach output {2 3} {
        lappend last {*}[tap_pairs $output $j]
    }
    set window [bits win_[lindex $streams $j] [expr {$taps * 6}]]

    # The window sits under the register file, the taps and gradients on both sides.
    set centre 0
    foreach slot $slots {
        if {[lindex $slot 0] < $middle} {
            incr centre
        }
    }
    # The window may move a place or two off the file's centre where one
    # side has fewer places than its taps and gradients need.
    set start [expr {$centre - [llength $window] / 2}]
    set start [expr {min($start, [llength $slots] - [llength $window] - [llength $last])}]
    set start [expr {max($start, [llength $first])}]
    set end [expr {$start + [llength $window]}]
    place_on_edge south $first [lrange $slots 0 [expr {$start - 1}]]
    place_on_edge south $window [lrange $slots $start [expr {$end - 1}]]
    place_on_edge south $last [lrange $slots $end end]
}

# Central strip, X polarization on its west side and Y on its east side
set west [expr {2 * $band}]
set east [expr {$west + $center_strip_width}]
# The ring chain's scan pins sit here too, because at 66% utilization the XI
# band has exactly the places for its taps, gradients and window.
set strip [list "scan_in\[$ring_chain\]"]
for {set k 0} {$k < $core_chains} {incr k} {
    lappend strip "scan_in\[$k\]"
}
foreach name {cs_x_cos cs_x_sin} {
    lappend strip {*}[bits $name 9]
}
lappend strip {*}[bits z_xi 8] {*}[bits z_xq 8]
# Tap strobes of the XI and XQ groups west of the clock, of YI and YQ east of it
foreach output {0 1 2 3} {
    foreach stream {0 1} {
        lappend strip "tap_strobe\[[expr {$output * 4 + $stream}]\]"
    }
}
lappend strip z_valid cs_adapt {*}[bits cs_mode 2] win_valid core_clk core_rst_n scan_en test_mode
foreach output {0 1 2 3} {
    foreach stream {2 3} {
        lappend strip "tap_strobe\[[expr {$output * 4 + $stream}]\]"
    }
}
lappend strip {*}[bits z_yi 8] {*}[bits z_yq 8]
foreach name {cs_y_cos cs_y_sin} {
    lappend strip {*}[bits $name 9]
}
for {set k 0} {$k < $core_chains} {incr k} {
    lappend strip "scan_out\[$k\]"
}
lappend strip "scan_out\[$ring_chain\]"
place_on_edge south $strip [edge_slots south $west $east $south_pin_layers $south_pin_spacing $keepouts]

# Ring pins on the west edge, from the spine end upwards
set ring [port_names $ring_pins]
set slots [edge_slots west $west_pin_start [microns [[[block] getCoreArea] yMax]] [list $west_pin_layer] [list $west_pin_spacing]]
place_on_edge west $ring [lrange $slots 0 [expr {[llength $ring] - 1}]]

