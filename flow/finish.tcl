# Fill, netlist, parasitics and GDS of the routed level

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_step_corners 12_eco extraction
set report $build_dir/reports/13_finish
file mkdir $report

# Filler cells in every gap of the rows
filler_placement $filler_cells
global_connect
check_placement

set violations [route_violations $report/drc.rpt]
puts "finish: $violations router violations"

# Signal nets with two pins or more and no wire
set unrouted 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "finish: $unrouted unrouted nets"
save_step 13_finish

# Netlist without the cells that have no logic
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $build_dir/13_finish.v

# Parasitics, read back for the reports
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/13_finish.spef
read_spef $build_dir/13_finish.spef
report_corners 13_finish

# GDS, each cell LEF with the layout file of the same flavour, and each
# hardened block with its own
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
