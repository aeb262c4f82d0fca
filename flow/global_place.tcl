# First global placement, timing driven

source flow/common.tcl
open_step 5_scan_swap
set_max_transition $placement_max_slew [current_design]

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_repairs_below
estimate_parasitics -placement
report_step 6_global_place

save_step 6_global_place
