# Synthesis of one level: gatesyn tools/synth.tcl LEVEL SOURCES OUTDIR THREADS

lassign $argv level sources out_dir threads
source flow/platform.tcl
source flow/config/$level.tcl

set_thread_count $threads

# Libraries, standard cells first for the units
foreach lib [cell_libs SS] {
    read_liberty $lib
}
# Hardened blocks stay black boxes without a view, so that the top does not
# wait for the slice's layout.
foreach macro $macros {
    if {$macro ni $black_boxes} {
        read_liberty [macro_lib $macro SS]
    }
}
read_lef $tech_lef
set_dont_use $dont_use_synthesis

# Registers keep their RTL names and polarity for the checks that pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set files {}
set source_list [open $sources]
foreach line [split [read $source_list] \n] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $source_list
set box_options {}
foreach box $black_boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top_module {*}$box_options {*}$files
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
set_max_transition $synthesis_max_slew [current_design]

# Synthesis aims 5% beyond the layout's late derate, for the time that
# placement loses on wires that the estimate does not see.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# SLVT counts as 60% larger, which keeps it near a quarter of the cells; at
# the default price it took half of them.
set_layout_estimate -figures {leak_price 0.6}

# The tree builder balances the registers behind a clock gate against the
# rest, but the estimate of the tree here puts them a gate and a subtree
# later, so that the logic after the slice's tap registers was built for a
# launch that never comes. Behind the gates the clock is therefore taken as
# arriving with the rest.
set_propagated_clock [get_pins -hierarchical *u_cell/GCLK]

synthesize -effort medium

# Results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
write_netlist $out_dir/$level.v
