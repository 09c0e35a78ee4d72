# Cluster power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the spine's own M5 and M6 straps, as in the tile. The grid
# generator keeps these off the tiles, whose abstracts block M1 to M6.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over the whole die, VDD and VSS alternating every half
# pitch. Where the current is densest a second set sits halfway between
# them: over the spine's crossbar at the centre, and over the columns that
# hold the tiles' lanes and update buffers when the tile's placement is known.
set pitch $::env(PDN_STRAP_PITCH)
set m7_width $::env(PDN_M7_WIDTH)
set m7_spacing [expr {$pitch / 2 - $m7_width}]
set m7_offset 1.35
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $pitch -offset $m7_offset

set die_width [flow_microns [[[flow_block] getDieArea] xMax]]
set dense_ranges [list [list [expr {$die_width / 2 - $::env(CROSSBAR_HALF_WIDTH)}] \
    [expr {$die_width / 2 + $::env(CROSSBAR_HALF_WIDTH)}] crossbar]]
if {[info exists ::env(TILE_HOT_FILE)] && [file exists $::env(TILE_HOT_FILE)]} {
    source $::env(TILE_HOT_FILE)
    foreach tile [cluster_tiles] {
        set box [$tile getBBox]
        set left [flow_microns [$box xMin]]
        lappend dense_ranges [list [expr {$left + $tile_hot_left}] [expr {$left + $tile_hot_right}] [$tile getName]]
    }
} else {
    flow_progress "pdn: no placement of the tile yet, so M7 is dense over the crossbar only"
}

# Merge the ranges, which the rows of tiles share column by column
set merged {}
foreach range [lsort -real -index 0 $dense_ranges] {
    lassign $range low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1] + $pitch} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
        lappend merged [list $low $high]
    }
}
foreach range $merged {
    lassign $range low high
    set first [expr {ceil(($low - $m7_offset - $pitch / 4) / $pitch)}]
    set offset [expr {$m7_offset + $pitch / 4 + $first * $pitch}]
    set count [expr {int(floor(($high - $offset) / $pitch)) + 1}]
    if {$count < 1} {
        continue
    }
    add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing $m7_spacing \
        -pitch $pitch -offset $offset -number_of_straps [expr {2 * $count}]
    flow_progress [format "pdn: dense M7 from %.2f to %.2f um" $offset [expr {$offset + ($count - 1) * $pitch + $pitch / 2}]]
}

# The M8 and M9 mesh takes the bumps. Both layers carry supply alone.
set mesh_width $::env(PDN_MESH_WIDTH)
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid cluster -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid cluster -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0

# Vias. V6 and V8 arrays need the cut pitches that the deck's spacing rules
# allow, because the generator packs them tighter by default.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to every tile's M6 supply pins
define_pdn_grid -macro -cells $::env(TILE_MODULE) -name tiles -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
