# Cluster power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the spine's own M5 and M6 straps, as in the tile. The grid
# generator keeps these off the tiles, whose abstracts block M1 to M6. The
# first M5 strap stands 1.35 um in from the west edge, so that the via
# stacks from the rails keep clear of the pass-through pins on M4.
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
set m7_offset $::env(PDN_M7_OFFSET)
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

# Join the M7 straps to every tile's M6 supply pins. The halo reaches over
# half of each channel, so that the channels, which hold no cells, get no
# M5 and M6 straps. Such a strap would run into the tile to meet an M7
# strap, and its vias would overlap those of the tile's own pins. Above and
# below, the halo matches the rows' own, and keeps the spine's M5 straps off
# the band where wires turn into the tiles' pins.
set channel_half [expr {$::env(CHANNEL_WIDTH) / 2 + 0.1}]
set halo $::env(MACRO_HALO)
define_pdn_grid -macro -cells $::env(TILE_MODULE) -name tiles -voltage_domains CORE -grid_over_boundary \
    -halo [list $channel_half $halo $channel_half $halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# Where a tile's own M6 wiring runs beside one of its supply pins, the grid
# generator splits the V6 array there into pieces that stand closer than the
# cut spacing allows. Keep the widest piece of each split array.
proc cluster_trim_split_vias {} {
    set removed 0
    foreach net_name {VDD VSS} {
        set arrays {}
        foreach swire [[[flow_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || ![string match via6_7_* [[$box getBlockVia] getName]]} {
                    continue
                }
                set columns [[[$box getBlockVia] getViaParams] getNumCutCols]
                lappend arrays [list [$box yMin] [$box xMin] [$box xMax] $box $columns]
            }
        }
        set arrays [lsort -integer -index 0 [lsort -integer -index 1 $arrays]]
        set group {}
        foreach entry [concat $arrays [list {{} 0 0 {} 0}]] {
            lassign $entry y x0 x1 box columns
            set last [lindex $group end]
            if {[llength $group] > 0 && ($y ne [lindex $last 0] || $x0 - [lindex $last 2] > [ord::microns_to_dbu 0.1])} {
                if {[llength $group] > 1} {
                    set widest [lindex [lsort -integer -decreasing -index 4 $group] 0 3]
                    foreach piece $group {
                        if {[lindex $piece 3] ne $widest} {
                            odb::dbSBox_destroy [lindex $piece 3]
                            incr removed
                        }
                    }
                }
                set group {}
            }
            lappend group $entry
        }
    }
    flow_progress "pdn: removed $removed pieces of split V6 arrays"
}
cluster_trim_split_vias

# Open the M7 straps over each row's pin edge. A strap there leaves the wires
# to the pins below it no way down but a jog on M6 inside the tile, where
# two neighbours can meet. The pieces on either side stay joined through
# M8, and the tiles' own supply pins start further in than the gap reaches.
proc cluster_open_pin_bands {half} {
    set block [flow_block]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set bands {}
    foreach tile [cluster_tiles] {
        set box [$tile getBBox]
        set edge [expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? [$box yMin] : [$box yMax]}]
        lappend bands [list [expr {$edge - [ord::microns_to_dbu $half]}] [expr {$edge + [ord::microns_to_dbu $half]}]]
    }
    set bands [lsort -unique $bands]
    set cut 0
    set dropped 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set y0 [$box yMin]
                set y1 [$box yMax]
                set inside {}
                foreach band $bands {
                    if {$y0 < [lindex $band 1] && $y1 > [lindex $band 0]} {
                        lappend inside $band
                    }
                }
                if {[llength $inside] == 0} {
                    continue
                }
                if {[$box isVia]} {
                    set name [[$box getBlockVia] getName]
                    if {[string match via6_7_* $name] || [string match via7_8_* $name]} {
                        odb::dbSBox_destroy $box
                        incr dropped
                    }
                    continue
                }
                if {[$box getTechLayer] ne $m7} {
                    continue
                }
                set from $y0
                foreach band [lsort -integer -index 0 $inside] {
                    if {[lindex $band 0] > $from} {
                        odb::dbSBox_create $swire $m7 [$box xMin] $from [$box xMax] [lindex $band 0] \
                            [$box getWireShapeType] [$box getDirection] 0
                    }
                    set from [lindex $band 1]
                }
                if {$from < $y1} {
                    odb::dbSBox_create $swire $m7 [$box xMin] $from [$box xMax] $y1 \
                        [$box getWireShapeType] [$box getDirection] 0
                }
                odb::dbSBox_destroy $box
                incr cut
            }
        }
    }
    flow_progress "pdn: opened $cut M7 straps over the tiles' pin edges and dropped $dropped vias there"
}
cluster_open_pin_bands [expr {$::env(MACRO_HALO) - 0.1}]

# The grid generator cuts the spine's M6 straps in the bands around the
# tiles' own M6 wiring near their pin edge. With the M7 straps open there, a
# piece between two cuts meets no via and floats: remove such pieces.
proc cluster_drop_floating_pieces {layer_name} {
    set block [flow_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set dropped 0
    foreach net_name {VDD VSS} {
        set vias {}
        set pieces {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set name [[$box getBlockVia] getName]
                    if {[string match "via[expr {[string index $layer_name 1] - 1}]_*" $name] ||
                        [string match "via[string index $layer_name 1]_*" $name]} {
                        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend pieces $box
                }
            }
        }
        foreach box $pieces {
            set touched 0
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                    set touched 1
                    break
                }
            }
            if {!$touched} {
                odb::dbSBox_destroy $box
                incr dropped
            }
        }
    }
    flow_progress "pdn: removed $dropped floating $layer_name pieces"
}
cluster_drop_floating_pieces M6
