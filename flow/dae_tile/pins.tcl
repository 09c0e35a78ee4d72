# Tile pins

# Group the ports by function, in the order of the spine below the south
# edge, with the clock group at the centre of the edge
set pin_groups {
    left {
        request {req_valid req_flit* req_credit}
        response0 {rsp0_valid rsp0_flit*}
        response1 {rsp1_valid rsp1_flit*}
    }
    centre {
        clock {rst_n clk}
    }
    right {
        chunk {chunk_req chunk_valid chunk_none chunk_index* chunk_done}
        configuration {cfg_valid cfg_addr* cfg_data* drop_count*}
        response2 {rsp2_valid rsp2_flit*}
        response3 {rsp3_valid rsp3_flit*}
        scan {scan_en scan_in* scan_out*}
    }
}

# Order bus bits by index, each scan output after the input of its chain
proc pin_order {names} {
    set keyed {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            if {$base in {scan_in scan_out}} {
                lappend keyed [list $bit [expr {$base eq "scan_out"}] $name]
            } else {
                lappend keyed [list 0 $bit $name]
            }
        } else {
            lappend keyed [list -1 0 $name]
        }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# Find the ports of each group, in order, and check that none is left over
set block [flow_block]
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set placed {}
set sides {}
foreach {side groups} $pin_groups {
    set names {}
    foreach {group patterns} $groups {
        set members {}
        foreach pattern $patterns {
            set found [lsearch -all -inline -glob $signal_ports $pattern]
            if {[llength $found] == 0} {
                flow_fail "pins: the pattern $pattern of group $group matches no port"
            }
            lappend members {*}$found
        }
        set members [pin_order $members]
        flow_progress "pins: group $group has [llength $members] pins"
        lappend names {*}$members
        lappend placed {*}$members
    }
    dict set sides $side $names
}
set left_over [lmap name $signal_ports {expr {$name in $placed ? [continue] : $name}}]
if {[llength $left_over] > 0} {
    flow_fail "pins: no group holds [join $left_over {, }]"
}

# Spread both halves at one pitch, set by the fuller one
set die_box [$block getDieArea]
set die_width [flow_microns [$die_box xMax]]
set edge_y [flow_microns [$die_box yMin]]
set centre [expr {$die_width / 2}]
set margin 2.0
set clock_count [llength [dict get $sides centre]]
set half_count [expr {max([llength [dict get $sides left]], [llength [dict get $sides right]]) + $clock_count / 2.0}]
set pitch [expr {($centre - $margin) / $half_count}]

set positions {}
set index 0
foreach name [dict get $sides centre] {
    lappend positions $name [expr {$centre + ($index - ($clock_count - 1) / 2.0) * $pitch}]
    incr index
}
set index 0
foreach name [lreverse [dict get $sides left]] {
    lappend positions $name [expr {$centre - ($clock_count / 2.0 + 0.5 + $index) * $pitch}]
    incr index
}
set index 0
foreach name [dict get $sides right] {
    lappend positions $name [expr {$centre + ($clock_count / 2.0 + 0.5 + $index) * $pitch}]
    incr index
}

# Snap to the tracks of alternate layers
set tech [[ord::get_db] getTech]
set tracks [dict create]
set pin_width [dict create]
foreach layer $::env(PIN_LAYERS) {
    set tech_layer [$tech findLayer $layer]
    dict set tracks $layer [lmap x [[$block findTrackGrid $tech_layer] getGridX] {flow_microns $x}]
    dict set pin_width $layer [flow_microns [$tech_layer getWidth]]
}
set pin_length 0.108
set taken {}
set index 0
foreach {name x} [lsort -stride 2 -index 1 -real $positions] {
    set layer [lindex $::env(PIN_LAYERS) [expr {$index % [llength $::env(PIN_LAYERS)]}]]
    set grid [dict get $tracks $layer]
    set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set track [expr {max(0, round(($x - [lindex $grid 0]) / $step))}]
    while {[dict exists $taken $layer,$track]} {
        incr track
    }
    dict set taken $layer,$track 1
    set x [lindex $grid $track]
    place_pin -pin_name $name -layer $layer \
        -location [list $x [expr {$edge_y + $pin_length / 2}]] \
        -pin_size [list [dict get $pin_width $layer] $pin_length]
    incr index
}
flow_progress [format "pins: %d pins on the south edge at %.3f um pitch, clk at x = %.2f of %.2f um" \
    $index $pitch [dict get $positions clk] $die_width]
