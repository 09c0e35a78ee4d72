# Flat timing across the cluster

# Both levels' final netlists are linked into one design, and each level's
# parasitics are read onto its own nets: the top's as they stand, and the
# tile's once for every tile instance. One session times one mode at the
# slow and fast corners.
set mode $::env(SIGNOFF_MODE)
set out $::env(BUILD_DIR)/flat
file mkdir $out
set passed 0
set failed 0

proc flat_progress {text} {
    puts "flow: flat $text"
    flush stdout
}

proc flat_need {file} {
    if {![file exists $file]} {
        flat_progress "FAILED: $file is missing; route both levels and run their final stages first"
        exit 1
    }
}

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
    flat_need $file
}

# libraries of both corners
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Link the tile's netlist under the top. No view of the tile is read, so
# every tile instance is made of its own cells.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(DESIGN_NAME)
flat_progress "mode $mode: linked $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TILE_NETLIST)"

# Parasitics of both levels, at both corners. The linker gives each tile
# instance a module copy of its own, named after the tile.
set tiles {}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {$reference eq $::env(TILE_MODULE) || [string match "$::env(TILE_MODULE)_*" $reference]} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort $tiles]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_spef -corner $corner -path $tile $::env(FLAT_TILE_SPEF)
    }
}
flat_progress "mode $mode: read the top's parasitics and the tile's for [llength $tiles] instances"

# The top's constraints with both trees built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Leave the ports out. Their budgets count from the mean clock arrival at
# the top's own registers, as sign-off times the top alone, while here every
# tile register would move that mean. What this run adds is the paths that
# cross the tile edges and the tiles' own paths with the top's tree.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Judge setup at the slow corner and hold at both, register to register,
# against the release's margins in ps
set margin(max) $::env(FLAT_SETUP_MIN_PS)
set margin(min) $::env(FLAT_HOLD_MIN_PS)
foreach {check corner} {max slow min slow min fast} {
    set slack [sta::worst_slack -$check -scene $corner]
    set tns [sta::total_negative_slack -$check -scene $corner]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set ok [expr {$slack >= $margin($check)}]
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
    flat_progress [format "mode %s: %s at %s, worst slack %.1f ps (at least %s), total %.1f ps: %s" $mode $name $corner \
        $slack $margin($check) $tns [expr {$ok ? "ok" : "FAILED"}]]
    report_checks -scenes $corner -path_delay $check -group_path_count 10 -digits 1 \
        > $out/${mode}_${corner}_${name}.txt
}

# Paths into and out of the tiles, where the top's tree meets the tile's
set tile_inputs [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
set channel [open $out/${mode}_tile_edges.txt w]
foreach {title corner check pins} [list \
    "Setup into the tiles at the slow corner" slow max $tile_inputs \
    "Hold into the tiles at the fast corner" fast min $tile_inputs \
    "Setup out of the tiles at the slow corner" slow max $tile_outputs \
    "Hold out of the tiles at the fast corner" fast min $tile_outputs] {
    with_output_to_variable text {
        report_checks -scenes $corner -path_delay $check -through $pins -group_path_count 10 -digits 1
    }
    puts $channel "$title\n$text"
    if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        flat_progress "mode $mode: [string tolower [string index $title 0]][string range $title 1 end], worst slack $slack ps"
    }
}
close $channel
flat_progress "mode $mode: paths across the tile edges in $out/${mode}_tile_edges.txt"

flat_progress "mode $mode: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
