# Cluster pins

# Pins go in after the grid, because M6 and M7 carry supply straps and a pin
# must sit on a track that no strap covers.
set block [flow_block]
set tech [[ord::get_db] getTech]
set die_box [$block getDieArea]
set die_width [flow_microns [$die_box xMax]]
set die_height [flow_microns [$die_box yMax]]
set pin_length 0.3

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}

# Ports matching the patterns, bus bits in index order
proc pin_find {patterns} {
    global signal_ports
    set found {}
    foreach pattern $patterns {
        set members {}
        foreach name [lsearch -all -inline -glob $signal_ports $pattern] {
            set bit 0
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend members [list $bit $name]
        }
        if {[llength $members] == 0} {
            flow_fail "pins: the pattern $pattern matches no port"
        }
        lappend found {*}[lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
    }
    return $found
}

# Track positions of a layer across its own direction, less those within a
# strap's reach. A strap may stop short of the die edge, but a pin's wire
# runs on along its track and has no other layer to step aside on.
proc pin_free_tracks {layer_name} {
    global block tech
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set tracks [lmap x [$grid getGridX] {flow_microns $x}]
    } else {
        set tracks [lmap y [$grid getGridY] {flow_microns $y}]
    }
    set half_pin [expr {[flow_microns [$layer getWidth]] / 2}]
    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set x0 [flow_microns [$box xMin]]
                set x1 [flow_microns [$box xMax]]
                set y0 [flow_microns [$box yMin]]
                set y1 [flow_microns [$box yMax]]
                # Wide straps ask for more than the layer's least spacing
                set width [expr {min([$box getDX], [$box getDY])}]
                set length [expr {max([$box getDX], [$box getDY])}]
                set reach [expr {[flow_microns [$layer getSpacing $width $length]] + $half_pin}]
                if {$vertical} {
                    lappend blocked [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
                } else {
                    lappend blocked [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
                }
            }
        }
    }
    set free {}
    foreach track $tracks {
        set clear 1
        foreach range $blocked {
            if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# Place a list of ports at ideal positions along an edge, each on the free
# track nearest its position that no other pin has taken. An empty name
# keeps its slot free.
set taken [dict create]
proc pin_place {names edge layers first step} {
    global taken die_width die_height pin_length tech
    set placed 0
    set slot 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$slot % [llength $layers]}]]
        set ideal [expr {$first + $slot * $step}]
        incr slot
        if {$name eq ""} {
            continue
        }
        if {![dict exists $::free_tracks $layer_name]} {
            dict set ::free_tracks $layer_name [pin_free_tracks $layer_name]
        }
        set tracks [dict get $::free_tracks $layer_name]
        set best ""
        foreach track $tracks {
            if {[dict exists $taken $layer_name,$edge,$track]} {
                continue
            }
            if {$best eq "" || abs($track - $ideal) < abs($best - $ideal)} {
                set best $track
            }
        }
        if {$best eq ""} {
            flow_fail "pins: no free track left on $layer_name at the $edge edge for $name"
        }
        dict set taken $layer_name,$edge,$best 1
        set width [flow_microns [[$tech findLayer $layer_name] getWidth]]
        switch $edge {
            north {
                set location [list $best [expr {$die_height - $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            south {
                set location [list $best [expr {$pin_length / 2}]]
                set size [list $width $pin_length]
            }
            west {
                set location [list [expr {$pin_length / 2}] $best]
                set size [list $pin_length $width]
            }
            east {
                set location [list [expr {$die_width - $pin_length / 2}] $best]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr placed
    }
    return $placed
}
set free_tracks [dict create]

set tiles [cluster_tiles]
set tile_width [flow_microns [[[lindex $tiles 0] getMaster] getWidth]]
set column_pitch [expr {$tile_width + $::env(CHANNEL_WIDTH)}]
set track_step [expr {$::env(PIN_TRACK_STEP) * 0.064}]
set placed_names {}

# North edge: the memory channels over the two middle tiles of the top row,
# with clk and rst_n at the centre, where the spine's allocator sits
set north {}
foreach channel {0 1} {
    lappend north {*}[pin_find [list mem${channel}_req_valid mem${channel}_req_flit* mem${channel}_req_credit \
        mem${channel}_rsp_valid mem${channel}_rsp_flit* mem${channel}_rsp_credit]]
}
lappend north {*}[pin_find {clk rst_n}]
foreach channel {2 3} {
    lappend north {*}[pin_find [list mem${channel}_req_valid mem${channel}_req_flit* mem${channel}_req_credit \
        mem${channel}_rsp_valid mem${channel}_rsp_flit* mem${channel}_rsp_credit]]
}
set north_left [expr {$column_pitch + 1.0}]
set north_right [expr {3 * $column_pitch - $::env(CHANNEL_WIDTH) - 1.0}]
set north_step [expr {($north_right - $north_left) / ([llength $north] - 1)}]
set count [pin_place $north north $::env(NORTH_PIN_LAYER) $north_left $north_step]
lappend placed_names {*}$north
flow_progress [format "pins: %d on the north edge from x = %.2f to %.2f um, %.3f um apart" \
    $count $north_left $north_right $north_step]

# West and east edges: the pass-through bus in its band at the middle of the
# spine. Bit b lies at the same height and on the same layer at both edges,
# so that the bus runs straight across. The ring clock and reset take the
# middle slots in the west, and those slots stay empty in the east.
set spine_middle [expr {$die_height / 2}]
set west {}
set east {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend west "pt_in_data\[$bit\]"
    lappend east "pt_out_data\[$bit\]"
}
lappend west {*}[pin_find {pt_in_valid ring_clk ring_rst_n}]
lappend east {*}[pin_find {pt_out_valid}] "" ""
for {set bit 128} {$bit < 256} {incr bit} {
    lappend west "pt_in_data\[$bit\]"
    lappend east "pt_out_data\[$bit\]"
}
set side_step 0.064
set side_first [expr {$spine_middle - ([llength $west] - 1) * $side_step / 2}]
set count [pin_place $west west $::env(SIDE_PIN_LAYERS) $side_first $side_step]
incr count [pin_place $east east $::env(SIDE_PIN_LAYERS) $side_first $side_step]
lappend placed_names {*}$west {*}$east
flow_progress [format "pins: %d on the west and east edges from y = %.2f to %.2f um" \
    $count $side_first [expr {$side_first + ([llength $west] - 1) * $side_step}]]

# South edge: each column's two tiles have their 32 chains under the column,
# and the spine's 14 chains with test_mode and scan_en under the middle
# channel. A scan output follows the input of its chain.
proc pin_chains {first count} {
    set names {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend names "$::env(SCAN_IN)\[$chain\]" "$::env(SCAN_OUT)\[$chain\]"
    }
    return $names
}
set count 0
for {set column 0} {$column < 4} {incr column} {
    set names [concat [pin_chains [expr {16 * $column}] 16] [pin_chains [expr {16 * ($column + 4)}] 16]]
    set centre [expr {$column * $column_pitch + $tile_width / 2}]
    set first [expr {$centre - ([llength $names] - 1) * $track_step / 2}]
    incr count [pin_place $names south $::env(SOUTH_PIN_LAYER) $first $track_step]
    lappend placed_names {*}$names
}
set names [concat [pin_find {test_mode scan_en}] \
    [pin_chains $::env(SCAN_CORE_FIRST) $::env(SCAN_CORE_CHAINS)] \
    [pin_chains $::env(SCAN_RING_FIRST) $::env(SCAN_RING_CHAINS)]]
set first [expr {$die_width / 2 - ([llength $names] - 1) * $track_step / 2}]
incr count [pin_place $names south $::env(SOUTH_PIN_LAYER) $first $track_step]
lappend placed_names {*}$names
flow_progress "pins: $count on the south edge"

# Every signal port must have found a place
set left_over [lmap name $signal_ports {expr {$name in $placed_names ? [continue] : $name}}]
if {[llength $left_over] > 0} {
    flow_fail "pins: no group holds [join [lrange $left_over 0 9] {, }]"
}
