# Outline, rows, tracks and routing layers

source flow/common.tcl

read_libraries SS
read_physical
read_verilog $build_dir/synth/$level.v
link_design $top_module
read_constraints

# A level with hardened blocks takes its outline from them and its channels.
if {[info exists block_master]} {
    set master [[ord::get_db] findMaster $block_master]
    set block_rows [expr {round([microns [$master getHeight]] / $row_height)}]
    set block_sites [expr {round([microns [$master getWidth]] / $site_width)}]
    set core_rows [expr {2 * $block_rows + $spine_rows + 2 * $edge_rows}]
    set core_sites [expr {2 * $block_sites + $middle_sites + 2 * $edge_sites}]
}

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Utilization forecast
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_step 1_floorplan
