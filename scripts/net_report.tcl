# Net report

# Read the final layout with its parasitics, timed at the slow corner
source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/views.tcl
flow_read_platform
cluster_read_tile
flow_open_stage 5_final
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/5_final.spef
set block [flow_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find each flop's chain and place in it
set places [dict create]
set channel [open $::env(BUILD_DIR)/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)} $line -> chain length]} {
        set position 0
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        incr position
        dict set places $name "chain $chain, flop $position of $length"
    }
}
close $channel

proc pin_slew {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {\\ ""} $name]]
    return [format "%.1f" [get_property $pin slew_max]]
}

# Report each net's driver, its loads with their distance from the driver,
# its routed length and the slew at every pin
foreach net_name $::env(NET_REPORT_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        flow_fail "net report: no net $net_name"
    }
    set wire [$net getWire]
    set routed [expr {$wire eq "NULL" ? 0.0 : [flow_microns [$wire getLength]]}]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        flow_fail "net report: $net_name has no driving cell"
    }
    lassign [centre [$driver getInst]] driver_x driver_y
    with_output_to_variable text {report_net -digits 2 [string map {\\ ""} $net_name]}
    regexp {Wire capacitance: (\S+)} $text -> wire_capacitance
    regexp {Total capacitance: (\S+)} $text -> capacitance
    flow_progress [format "net %s: routed %.1f um, wire %s fF, in all %s fF, %d loads" $net_name $routed \
        $wire_capacitance $capacitance [expr {[llength [$net getITerms]] - 1}]]
    foreach iterm [concat [list $driver] [lsearch -all -inline -not [$net getITerms] $driver]] {
        set inst [$iterm getInst]
        lassign [centre $inst] x y
        set place [expr {[dict exists $places [$inst getName]] ? " ([dict get $places [$inst getName]])" : ""}]
        flow_progress [format "  %s %s/%s %s at (%.2f, %.2f), %.1f um from the driver, slew %s ps%s" \
            [expr {$iterm eq $driver ? "driver" : "load"}] [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}] \
            [pin_slew $iterm] $place]
    }
}
