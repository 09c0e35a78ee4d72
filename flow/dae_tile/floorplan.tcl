# Tile floorplan

# The core is square and sized for the cells after the scan swap and for the
# taps at CORE_UTILIZATION. Its side is a whole number of row pairs, so that
# the rails keep their order in the mirrored (MX) copies of the bottom row.
proc tile_cell_area {} {
    set area 0.0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
    }
    return $area
}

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

set cell_area [tile_cell_area]
set side [tile_core_side $cell_area]
tile_initialize $side
set tap_area [tile_taps]

# Size the core again with the taps, which take about one point of it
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
