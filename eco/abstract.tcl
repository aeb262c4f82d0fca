# Abstract of an ECO level: LEF, and the timing view of one corner

source flow/common.tcl

set corner $::env(CORNER)
set out_dir $build_dir/abstract
file mkdir $out_dir

read_libraries $corner
read_db $build_dir/13_finish.odb
set abstract_lef_options {-bloat_occupied_layers}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
read_spef $build_dir/13_finish.spef

# The ECO's functional constraints without the port drivers, which
# write_timing_model would count into every arc
set source [open eco/constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set view_sdc $out_dir/view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc

report_clock_latency > $out_dir/latency_$corner.rpt
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef {*}$abstract_lef_options $out_dir/$level.lef
}
