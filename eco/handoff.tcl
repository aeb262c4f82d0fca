# Constraints of a finished ECO level for hand-off, one mode a session, with
# every budget written out as a number

source flow/common.tcl

set mode $::env(MODE)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_libraries SS
read_db $build_dir/13_finish.odb
read_spef $build_dir/13_finish.spef
set ::clock_tree_built 1
read_sdc eco/constraints/$level.$mode.sdc
write_sdc $out_dir/$level.$mode.sdc
