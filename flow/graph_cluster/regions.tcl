# Placement regions

# Each pass-through stage gets a region at its own edge, in a band at the
# middle of the spine. The placer finds the same wire length anywhere on the
# line between the two edges, but each end has only 335 ps of its 800 ps
# period for the wire between the pin and the stage. The ring reset's
# synchronizer joins the west stage, by its own pin, so that the gate that
# takes pt_in_valid with the reset sits by the west edge too.
set block [flow_block]
set die_box [$block getDieArea]
set die_width [flow_microns [$die_box xMax]]
set die_height [flow_microns [$die_box yMax]]
set band_bottom [expr {($die_height - $::env(PASS_BAND_HEIGHT)) / 2}]
set band_top [expr {$band_bottom + $::env(PASS_BAND_HEIGHT)}]
set stage_width $::env(PASS_STAGE_WIDTH)

proc cluster_region {name patterns x0 y0 x1 y1} {
    set block [flow_block]
    set members [cluster_find_insts $patterns]
    if {[llength $members] == 0} {
        flow_fail "regions: no instance matches $patterns"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    flow_progress [format "regions: %s holds %d cells in (%.2f %.2f) (%.2f %.2f)" \
        $name [llength $members] $x0 $y0 $x1 $y1]
}

cluster_region pass_west {u_spine?u_pt_west?* u_spine?u_ring_reset_sync?*} 0 $band_bottom $stage_width $band_top
cluster_region pass_east {u_spine?u_pt_east?*} [expr {$die_width - $stage_width}] $band_bottom $die_width $band_top

# Each tile's request FIFO sits under the tile's pins, in the half of the
# spine that faces the tile. Its free slot loads the tile's request pins in
# every cycle, and the allocator at the centre reads only the FIFO heads, so
# the long horizontal wires are the heads and not the entries. Left to
# itself the placer pulls all eight FIFOs to the centre, where they crowd
# the allocator and the channel registers.
set spine_bottom [flow_microns [[[lindex [cluster_tiles] end] getBBox] yMax]]
set spine_top [flow_microns [[[lindex [cluster_tiles] 0] getBBox] yMin]]
set index 0
foreach tile [cluster_tiles] {
    set box [$tile getBBox]
    set x0 [flow_microns [$box xMin]]
    set x1 [flow_microns [$box xMax]]
    if {$index < 4} {
        set y0 $band_top
        set y1 $spine_top
    } else {
        set y0 $spine_bottom
        set y1 $band_bottom
    }
    cluster_region fifo_$index [list "u_spine.g_tile?${index}?.u_req_fifo.*"] $x0 $y0 $x1 $y1
    incr index
}
