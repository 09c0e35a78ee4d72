#!/usr/bin/env tclsh
# Floorplan and scan check

proc usage {} {
    puts "usage: floorplan_check.tcl -def PLACED.def -config CONFIG.mk -chains CHAINS.txt -lef LEF..."
    exit 2
}

set def_file ""
set config_file ""
set chain_file ""
set lef_files {}
set key ""
foreach word $argv {
    switch -- $word {
        -def - -config - -chains - -lef {
            set key $word
            continue
        }
    }
    switch -- $key {
        -def {set def_file $word}
        -config {set config_file $word}
        -chains {set chain_file $word}
        -lef {lappend lef_files $word}
        default usage
    }
}
if {$def_file eq "" || $config_file eq "" || $chain_file eq "" || [llength $lef_files] == 0} {
    usage
}

set failures 0
proc judge {passed text} {
    global failures
    if {$passed} {
        puts "floorplan-check: pass: $text"
    } else {
        puts "floorplan-check: FAIL: $text"
        incr failures
    }
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Read the settings (NAME = VALUE lines of the block's make file)
set settings [dict create]
foreach line [read_lines $config_file] {
    if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
foreach name {CORE_UTILIZATION PIN_LAYERS MAX_ROUTING_LAYER SCAN_CHAINS SCAN_MAX_LENGTH} {
    if {![dict exists $settings $name]} {
        puts "floorplan-check: FAIL: $config_file sets no $name"
        exit 1
    }
}

# Read the cell and site sizes and the routing layers' order
set sizes [dict create]
set site_heights [dict create]
set layer_order {}
foreach lef $lef_files {
    set macro ""
    set site ""
    set in_layer ""
    foreach line [read_lines $lef] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set site ""
            continue
        }
        if {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> site]} {
            set macro ""
            continue
        }
        if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            if {$macro ne ""} {
                dict set sizes $macro [expr {$width * $height}]
            } elseif {$site ne ""} {
                dict set site_heights $site $height
            }
        }
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> in_layer]} {
            continue
        }
        if {$in_layer ne "" && [regexp {^\s*TYPE\s+ROUTING} $line]} {
            lappend layer_order $in_layer
            set in_layer ""
        }
    }
}
puts "floorplan-check: read [dict size $sizes] cells and [llength $layer_order] routing layers"

# Read the DEF: die, rows, pins, cells and supply shapes
set units 1000.0
set die {}
set rows_box {}
set pins [dict create]
set cells [dict create]
set special_layers {}
set section ""
set pin ""
foreach line [read_lines $def_file] {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
        set units [expr {double($value)}]
    } elseif {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY ([0-9]+) STEP ([0-9]+) ([0-9]+)} $line -> site x y count_x count_y step_x step_y]} {
        set x1 [expr {$x + $count_x * $step_x}]
        if {![dict exists $site_heights $site]} {
            puts "floorplan-check: FAIL: no LEF gives the site $site"
            exit 1
        }
        set y1 [expr {$y + round([dict get $site_heights $site] * $units) * $count_y}]
        if {$rows_box eq ""} {
            set rows_box [list $x $y $x1 $y1]
        } else {
            lassign $rows_box a b c d
            set rows_box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
        }
    } elseif {[regexp {^(PINS|COMPONENTS|SPECIALNETS|NETS) } $line -> section]} {
        continue
    } elseif {[regexp {^END (PINS|COMPONENTS|SPECIALNETS|NETS)} $line]} {
        set section ""
    } elseif {$section eq "PINS"} {
        if {[regexp {^\s*- (\S+) .*USE (\S+)} $line -> pin use]} {
            dict set pins $pin use $use
            dict set pins $pin layers {}
        } elseif {[regexp {^\s*- (\S+) } $line -> pin]} {
            dict set pins $pin use SIGNAL
            dict set pins $pin layers {}
        }
        if {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1]} {
            dict lappend pins $pin layers $layer
            dict set pins $pin rect [list $x0 $y0 $x1 $y1]
        }
        if {[regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> kind x y]} {
            dict set pins $pin at [list $x $y]
        }
    } elseif {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            dict set cells [string map {\\ {}} $name] $master
        }
    } elseif {$section eq "SPECIALNETS"} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+) } $line] {
            if {$layer ni $special_layers} {
                lappend special_layers $layer
            }
        }
    }
}
if {$die eq "" || $rows_box eq ""} {
    puts "floorplan-check: FAIL: $def_file has no die area or no rows"
    exit 1
}

# Outline
lassign $die x0 y0 x1 y1
set width [expr {($x1 - $x0) / $units}]
set height [expr {($y1 - $y0) / $units}]
judge [expr {$x1 - $x0 == $y1 - $y0}] [format "die %.3f x %.3f um is square" $width $height]
lassign $rows_box cx0 cy0 cx1 cy1
judge [expr {$cx1 - $cx0 == $cy1 - $cy0}] [format "core %.3f x %.3f um is square" \
    [expr {($cx1 - $cx0) / $units}] [expr {($cy1 - $cy0) / $units}]]

# Utilization of cells and taps over the core
set area 0.0
set unknown {}
dict for {name master} $cells {
    if {[dict exists $sizes $master]} {
        set area [expr {$area + [dict get $sizes $master]}]
    } else {
        lappend unknown $master
    }
}
judge [expr {[llength $unknown] == 0}] "every cell has a size in the LEF files"
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) / $units / $units}]
set utilization [expr {100.0 * $area / $core_area}]
set target [dict get $settings CORE_UTILIZATION]
judge [expr {abs($utilization - $target) <= 1.0}] [format "utilization %.2f%% is within a point of %s%%" $utilization $target]

# Signal pins: all on the south edge, on the pin layers
set pin_layers [dict get $settings PIN_LAYERS]
set off_edge {}
set wrong_layer {}
set signal_count 0
dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
        continue
    }
    incr signal_count
    if {![dict exists $pin at] || ![dict exists $pin rect]} {
        lappend off_edge $name
        continue
    }
    lassign [dict get $pin at] px py
    lassign [dict get $pin rect] rx0 ry0 rx1 ry1
    if {$py + $ry0 != $y0 || $px < $x0 || $px > $x1} {
        lappend off_edge $name
    }
    foreach layer [dict get $pin layers] {
        if {$layer ni $pin_layers} {
            lappend wrong_layer "$name ($layer)"
        }
    }
}
judge [expr {$signal_count > 0 && [llength $off_edge] == 0}] \
    "$signal_count signal pins on the south edge[expr {[llength $off_edge] ? ", not [lrange $off_edge 0 4]" : ""}]"
judge [expr {[llength $wrong_layer] == 0}] \
    "signal pins on $pin_layers[expr {[llength $wrong_layer] ? ", not [lrange $wrong_layer 0 4]" : ""}]"

# Layers: the routing limit, and no pin or supply shape above it
set top_layer [dict get $settings MAX_ROUTING_LAYER]
judge [expr {$top_layer eq "M6"}] "the routing layers end at $top_layer"
set limit [lsearch $layer_order $top_layer]
set above {}
dict for {name pin} $pins {
    foreach layer [dict get $pin layers] {
        if {[lsearch $layer_order $layer] > $limit} {
            lappend above "$name ($layer)"
        }
    }
}
foreach layer $special_layers {
    if {[lsearch $layer_order $layer] > $limit} {
        lappend above "supply wires ($layer)"
    }
}
judge [expr {$limit >= 0 && [llength $above] == 0}] \
    "no pin or supply shape above $top_layer[expr {[llength $above] ? ", but [lrange $above 0 4]" : ""}]"

# Scan chains: count, length, one clock each, and every scan flop in one
set chains 0
set lengths {}
set mixed {}
set chained [dict create]
set counted 0
foreach line [read_lines $chain_file] {
    if {[regexp {^chain (\S+) (\S+) (\S+) ([0-9]+) (\S*)} $line -> number scan_in scan_out length clocks]} {
        incr chains
        lappend lengths $length
        if {[llength [split $clocks ,]] != 1 || $clocks eq ""} {
            lappend mixed "$number ($clocks)"
        }
    } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
        set flop [string map {\\ {}} $flop]
        dict incr chained $flop
        incr counted
    }
}
set scan_flops [dict keys [dict filter $cells value SDF*]]
set missing [lmap flop $scan_flops {expr {[dict exists $chained $flop] ? [continue] : $flop}}]
set extra [lmap flop [dict keys $chained] {expr {[dict exists $cells $flop] && [dict get $chained $flop] == 1 ? [continue] : $flop}}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge [expr {$chains == [dict get $settings SCAN_CHAINS]}] "$chains scan chains, [dict get $settings SCAN_CHAINS] wanted"
judge [expr {$longest <= [dict get $settings SCAN_MAX_LENGTH]}] "longest chain $longest flops, at most [dict get $settings SCAN_MAX_LENGTH]"
judge [expr {[llength $mixed] == 0}] "one clock domain in each chain[expr {[llength $mixed] ? ", not [lrange $mixed 0 4]" : ""}]"
judge [expr {[llength $missing] == 0 && [llength $extra] == 0 && $counted == [llength $scan_flops]}] \
    "each of [llength $scan_flops] scan flops lies in exactly one chain[expr {[llength $missing] ? ", not [lrange $missing 0 2]" : ""}][expr {[llength $extra] ? ", stray [lrange $extra 0 2]" : ""}]"

if {$failures > 0} {
    puts "floorplan-check: $failures checks FAILED"
    exit 1
}
puts "floorplan-check: all checks passed"
