# Tile floorplan

# Size a square core for the cells and taps at CORE_UTILIZATION, in whole
# row pairs, so that the rails keep their order in the mirrored (MX) copies
proc tile_core_side {area} {
    set pair [expr {2 * $::env(ROW_HEIGHT)}]
    set side [expr {sqrt($area / ($::env(CORE_UTILIZATION) / 100.0))}]
    return [expr {round($side / $pair) * $pair}]
}

proc tile_initialize {side} {
    set margin $::env(CORE_MARGIN)
    set die [expr {$side + 2 * $margin}]
    initialize_floorplan -site $::env(SITE) \
        -die_area [list 0 0 $die $die] \
        -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

proc tile_taps {} {
    tapcell -distance $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL) \
        -endcap_master $::env(TAP_CELL)
    set area 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::env(TAP_CELL)} {
            set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Count each plain flop at the area of its scan twin
set cell_area 0.0
foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
}

# Size the core for the cells, then again with the taps
set side [tile_core_side $cell_area]
tile_initialize $side
set tap_area [tile_taps]
set resized [tile_core_side [expr {$cell_area + $tap_area}]]
if {$resized != $side} {
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
            odb::dbInst_destroy $inst
        }
    }
    set side $resized
    tile_initialize $side
    set tap_area [tile_taps]
}

set die [expr {$side + 2 * $::env(CORE_MARGIN)}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / ($side * $side)}]
flow_progress [format "floorplan: cells %.1f um2, taps %.1f um2, core %.2f um, die %.2f um, utilization %.1f%%" \
    $cell_area $tap_area $side $die $utilization]
