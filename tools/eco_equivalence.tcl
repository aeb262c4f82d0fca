# Job of the equivalence check of an ECO netlist with its base netlist:
# tclsh tools/eco_equivalence.tcl LEVEL OUT_DIR THREADS WALL_S CLOCKS
#
# Both netlists sit in OUT_DIR/in as base.v and eco.v. Registers are paired
# by name, because the ECO keeps every flop, and no input is held, so the
# scan paths are compared too. Memories and hardened blocks are compared at
# their pins, from their slow views.

lassign $argv level out_dir threads wall_seconds clocks
source flow/platform.tcl
source flow/config/$level.tcl

set libraries [cell_libs SS]
foreach macro $macros {
    lappend libraries [macro_lib $macro SS]
}
set libraries [lmap lib $libraries {file normalize $lib}]
foreach lib $libraries {
    if {![file exists $lib]} {
        puts stderr "eco_equivalence: no library $lib"
        exit 1
    }
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted in/base.v]"
puts $job "  - [quoted in/eco.v]"
puts $job "verilog_design1_top: '$top_module'"
puts $job "verilog_design2_top: '$top_module'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "registers: paired"
puts $job "clock: [quoted $clocks]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'difference.vcd'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
close $job
