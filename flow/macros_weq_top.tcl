# Slices around the spine, pilot memories at its east end

set master [[ord::get_db] findMaster $block_master]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
lassign [spine_span] spine_bottom spine_top

set column(west) [expr {$edge_sites * $site_width}]
set column(east) [lindex [middle_channel] 1]
set row(south) [expr {$edge_rows * $row_height}]
set row(north) $spine_top

foreach {name place} $slice_places {
    lassign $place side level orientation
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "macros: no slice $name"
    }
    place_block $inst $column($side) $row($level) $orientation
}

# Via keep-out along the slices' pin edges
# The slice's pins lie in its closed edge band, where only a wire as narrow
# as a pin fits. A via from M4 just outside the edge widened the M5 wire
# into a pin and broke its spacing, so M4 is kept off a strip along each
# pin edge and the M5 pins are reached by straight wires.
set tech [[ord::get_db] getTech]
set keepout [dbu $pin_edge_keepout]
foreach {name place} $slice_places {
    set box [[[block] findInst $name] getBBox]
    lassign $place side level orientation
    if {$level eq "north"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]]
    } else {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]]
    }
    foreach layer $pin_edge_keepout_layers {
        odb::dbObstruction_create [block] [$tech findLayer $layer] {*}$strip
    }
}

# Pilot memories
set die [[block] getDieArea]
set srams {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    error "macros: [llength $srams] pilot memories, 2 expected"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram [[lindex $srams 0] getMaster]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set x [expr {[microns [$die xMax]] - $sram_east_gap - $sram_width}]
place_block [lindex $srams 0] $x [expr {$spine_top - $macro_halo - $sram_height}] R0
set x [expr {$x - $sram_spacing - $sram_width}]
place_block [lindex $srams 1] $x [expr {$spine_bottom + $macro_halo}] R0

# Rows outside the spine
# The channels beside the slices are for wires. Their short rows would get
# end caps at both ends and draw the repair's buffers away from the spine,
# so only the spine keeps rows.
set spine_bottom_dbu [dbu $spine_bottom]
set spine_top_dbu [dbu $spine_top]
set removed 0
foreach placement_row [[block] getRows] {
    set box [$placement_row getBBox]
    if {[$box yMin] < $spine_bottom_dbu || [$box yMax] > $spine_top_dbu} {
        odb::dbRow_destroy $placement_row
        incr removed
    }
}
puts "macros: $removed rows outside the spine removed, [llength [[block] getRows]] kept"

# Rows in the channel between the north slices
# The ring enters on the north edge over this channel, so its port buffers
# and repeaters need rows there on their way down to the spine. The rows
# start some way above the spine, because the spine's logic spread into the
# lowest of them, beside the spine's middle, and packed a 10 um bin there to
# 76% and 78%.
lassign [middle_channel] channel_west channel_east
set site [[lindex [[block] getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set first_x [expr {int(ceil([dbu $channel_west] / double($site_dbu))) * $site_dbu}]
set sites [expr {([dbu $channel_east] - $first_x) / $site_dbu}]
set top_row [lindex [lsort -integer -index 1 [lmap r [[block] getRows] {list $r [[$r getBBox] yMin]}]] end 0]
set orientation [$top_row getOrient]
set y [[$top_row getBBox] yMax]
set first_y [expr {$y + [dbu $channel_row_gap]}]
set added 0
while {$y + $row_dbu <= [[[block] getDieArea] yMax]} {
    set orientation [expr {$orientation eq "R0" ? "MX" : "R0"}]
    if {$y >= $first_y} {
        odb::dbRow_create [block] channel_row_$added $site $first_x $y $orientation HORIZONTAL $sites $site_dbu
        incr added
    }
    set y [expr {$y + $row_dbu}]
}
puts "macros: $added rows of $sites sites in the north channel"

