# Cluster floorplan

# The outline follows from the tile's abstract: four tiles across with a
# channel between neighbours, and two rows with the spine band between them.
# The tiles touch the die edge, so the die is the core and has no margin.
set tile_master [[ord::get_db] findMaster $::env(TILE_MODULE)]
if {$tile_master eq "NULL"} {
    flow_fail "floorplan: no view of $::env(TILE_MODULE) was read"
}
set tile_width [flow_microns [$tile_master getWidth]]
set tile_height [flow_microns [$tile_master getHeight]]
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_HEIGHT)
if {$channel > $::env(MAX_CHANNEL_WIDTH)} {
    flow_fail "floorplan: channels of $channel um are wider than $::env(MAX_CHANNEL_WIDTH) um"
}
set die_width [expr {4 * $tile_width + 3 * $channel}]
set die_height [expr {2 * $tile_height + $spine}]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
flow_progress [format "floorplan: tile %.2f x %.2f um, channel %.2f um, spine %.2f um, die %.2f x %.2f um" \
    $tile_width $tile_height $channel $spine $die_width $die_height]

# Place the tiles. The top row (tiles 0 to 3) stands upright with its pin
# edge down, and the bottom row (tiles 4 to 7) is mirrored about x so that
# its pin edge faces up. Both rows face the spine.
set tiles [cluster_tiles]
if {[llength $tiles] != 8} {
    flow_fail "floorplan: found [llength $tiles] tiles, not 8"
}
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine}]

# Raise the bottom row off the die edge by less than one M4 track, so that
# its pin edge stands as far from the nearest M4 track inside the pins as
# the top row's does. Otherwise the router ends wires on the track at the
# pins' inner end, and the wire end reaches into the tile's obstructions.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_grid [[flow_block] findTrackGrid $m4]
set m4_offset [flow_microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch [expr {[flow_microns [lindex [$m4_grid getGridY] 1]] - $m4_offset}]
set top_inset [expr {$m4_offset + ceil(($spine_top - $m4_offset) / $m4_pitch - 1e-6) * $m4_pitch - $spine_top}]
set bottom_lift [expr {fmod($m4_offset + $top_inset - $tile_height, $m4_pitch)}]
if {$bottom_lift < 0} {
    set bottom_lift [expr {$bottom_lift + $m4_pitch}]
}
set bottom_lift [expr {round($bottom_lift * 1000) / 1000.0}]
flow_progress [format "floorplan: bottom row raised %.3f um, so both rows' pins stand %.3f um from an M4 track" \
    $bottom_lift $top_inset]

set index 0
foreach tile $tiles {
    set column [expr {$index % 4}]
    set x [expr {$column * ($tile_width + $channel)}]
    if {$index < 4} {
        set y $spine_top
        set orientation R0
    } else {
        set y $bottom_lift
        set orientation MX
    }
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation -exact
    $tile setPlacementStatus FIRM
    flow_progress [format "floorplan: %s at (%.2f, %.2f) %s" [$tile getName] $x $y $orientation]
    incr index
}

# Keep rows in the spine band alone, so that the channels stay plain. The
# top crosses a tile only on M7, which runs upright, so a cell in a channel
# could be reached from the pins above the tiles only through the channel's
# own few horizontal tracks. The halo keeps the spine's cells and straps
# clear of the tiles' pins, so that wires can turn into them.
set halo $::env(MACRO_HALO)
set rows_bottom [expr {$tile_height + $bottom_lift + $halo}]
set rows_top [expr {$spine_top - $halo}]
foreach row [[flow_block] getRows] {
    set box [$row getBBox]
    if {[flow_microns [$box yMin]] < $rows_bottom - 1e-6 || [flow_microns [$box yMax]] > $rows_top + 1e-6} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

set rows [llength [[flow_block] getRows]]
flow_progress [format "floorplan: %d rows in the spine band between y = %.2f and %.2f um" \
    $rows $rows_bottom $rows_top]
