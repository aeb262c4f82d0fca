# Flat clock arrivals and crossing timing of the finished top with its slices, at one corner
#
# Run in the layout tool from the repository's root, with BUILD_ROOT and
# CORNER (SS or FF) set, and SDC_DIR for another revision's constraints. It ends with exit 1 if a target of the specification
# (Timing budgets, Hold at the crossings) is missed or a figure can't be read.

source flow/platform.tcl
set corner $::env(CORNER)
set build_root $::env(BUILD_ROOT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set memories {fakeram7_256x32 fakeregfile_32x46}

# Limits in ps: skew between a slice's port registers and the spine registers
# that face them, and skew across the hierarchy
set facing_limit 20.0
set hierarchy_limit 120.0

# Both levels, flat, with the parasitics of each
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
}
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}
read_verilog $build_root/weq_slice/13_finish.v
read_verilog $build_root/weq_top/13_finish.v
link_design -hier weq_top

set ::clock_tree_built 1
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)]} {
    set sdc_dir $::env(SDC_DIR)
}
read_sdc $sdc_dir/weq_top.func.sdc
source $rc_script
read_spef $build_root/weq_top/13_finish.spef
foreach slice $slices {
    read_spef -path $slice $build_root/weq_slice/13_finish.spef
}
set_propagated_clock [all_clocks]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: FAIL $message"
}

# Early and late arrival of the core clock's rising edge at a pin
set scratch [file tempfile scratch_name]
close $scratch
proc arrival {pin} {
    report_arrival -digits 2 $pin > $::scratch_name
    set file [open $::scratch_name]
    set text [read $file]
    close $file
    if {![regexp {\(core_clk \^\) r ([0-9.\-]+):([0-9.\-]+)} $text -> early late]} {
        error "flat_timing: no core_clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Clock pins of the registers that own the given pins
proc clock_pins {pins} {
    set seen {}
    set found {}
    foreach pin $pins {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set clock [get_pins -quiet $name/CLK]
        if {$clock ne ""} {
            lappend found $clock
        }
    }
    return $found
}

# Nominal arrival, midway between early and late, of each register, and a
# line of figures for the group
proc group {label pins} {
    set nominal {}
    set early {}
    set late {}
    foreach pin $pins {
        lassign [arrival $pin] first last
        lappend early $first
        lappend late $last
        lappend nominal [expr {($first + $last) / 2}]
    }
    if {![llength $nominal]} {
        error "flat_timing: no registers in $label"
    }
    set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    set low [tcl::mathfunc::min {*}$nominal]
    set high [tcl::mathfunc::max {*}$nominal]
    puts [format "flat_timing: %s %-28s %5d registers, early %6.1f to %6.1f, late %6.1f to %6.1f, nominal %6.1f to %6.1f, mean %6.1f" \
        $::corner $label [llength $nominal] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $low $high $mean]
    return [list $mean $low $high]
}

# Clock insertion delay at the edge registers. The port budgets count from
# the mean arrival at the top's own registers, so the chip's tree must bring
# the neighbouring blocks' registers to these delays.
lassign [arrival [get_ports core_clk]] pin_early pin_late
set pin_nominal [expr {($pin_early + $pin_late) / 2}]
set top_registers {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set name [get_full_name $pin]
    if {![string match u_slice* $name] && [string match */CLK $name]} {
        lappend top_registers $pin
    }
}
set sample [clock_pins [get_fanout -from [get_ports smp_*] -endpoints_only]]
set symbol [clock_pins [get_fanin -to [get_ports sym_*] -startpoints_only]]
foreach {label pins} [list "top registers" $top_registers "sample input registers" $sample \
    "symbol output registers" $symbol] {
    lassign [group $label $pins] mean low high
    puts [format "flat_timing: %s insertion delay at the %s, min %.1f, mean %.1f, max %.1f ps" $corner $label \
        [expr {$low - $pin_nominal}] [expr {$mean - $pin_nominal}] [expr {$high - $pin_nominal}]]
}

# Facing registers of each slice, in both directions
set unclocked {core_clk ring_clk scan_en test_mode}
foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
        regsub {^.*/} [get_name $pin] {} port
        if {$port in $unclocked || [string match scan_* $port] || [string match ring_* $port]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set spine_out [clock_pins [get_fanin -to $inputs -startpoints_only]]
    set slice_in [clock_pins [get_fanout -from $inputs -endpoints_only]]
    set slice_out [clock_pins [get_fanin -to $outputs -startpoints_only]]
    set spine_in [clock_pins [get_fanout -from $outputs -endpoints_only]]
    set launch [lindex [group "$slice spine launch" $spine_out] 0]
    set capture [lindex [group "$slice port registers in" $slice_in] 0]
    set slice_launch [lindex [group "$slice port registers out" $slice_out] 0]
    set spine_capture [lindex [group "$slice spine capture" $spine_in] 0]
    foreach {direction skew} [list "spine to $slice" [expr {$capture - $launch}] "$slice to spine" [expr {$spine_capture - $slice_launch}]] {
        puts [format "flat_timing: %s facing skew %s %+.1f ps (capture minus launch)" $corner $direction $skew]
        if {abs($skew) > $facing_limit} {
            fail [format "facing skew %s %+.1f ps over %.1f ps" $direction $skew $facing_limit]
        }
    }
}

# Skew across the hierarchy
lassign [group "core registers" [all_registers -clock_pins -rise_clock core_clk]] mean low high
puts [format "flat_timing: %s skew across the hierarchy %.1f ps" $corner [expr {$high - $low}]]
if {$high - $low > $hierarchy_limit} {
    fail [format "skew across the hierarchy %.1f ps over %.1f ps" [expr {$high - $low}] $hierarchy_limit]
}

# Worst paths through the slices' pins, and of the whole design
set side [expr {$corner eq "FF" ? "min" : "max"}]
foreach slice $slices {
    set paths [find_timing_paths -path_delay $side -through [get_pins $slice/*] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "flat_timing: no $side path through $slice"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "flat_timing: %s worst %s slack through %s %.1f ps" $corner $side $slice $slack]
    if {$slack < 0} {
        fail [format "%s slack %.1f ps through %s" $side $slack $slice]
    }
}
# Every path between registers of the whole design is judged here. Paths
# from and to the top's ports are judged by the top's own sign-off: their
# budgets count from the mean clock arrival at the top's registers, while in
# the flat design the constraints take the mean over the slices' registers
# too, so the port figures below are printed only.
set registers [all_registers -clock_pins]
set paths [find_timing_paths -path_delay $side -from $registers -to [all_registers -data_pins] \
    -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "flat_timing: no $side path between registers"
}
set slack [get_property [lindex $paths 0] slack]
puts [format "flat_timing: %s worst %s slack between registers %.1f ps, from %s to %s" $corner $side $slack \
    [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
if {$slack < 0} {
    fail [format "%s slack %.1f ps between registers" $side $slack]
}
foreach {label from_to} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set paths [find_timing_paths -path_delay $side {*}$from_to -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        puts [format "flat_timing: %s worst %s slack at the %s %.1f ps (judged by the top's sign-off)" $corner \
            $side $label [get_property [lindex $paths 0] slack]]
    }
}
file delete $scratch_name

if {[llength $failures]} {
    puts "flat_timing: $corner FAIL, targets missed: [llength $failures]"
    exit 1
}
puts "flat_timing: $corner PASS"
