# Tile box view

# Write a Liberty cell with the tile's pins and no arcs, from the port list
# of the tile's synthesized netlist. Synthesis of the top reads it where the
# tile's timing views do not exist yet, as in CI, so that every tile stays
# an instance and the top's own logic is all that is built.
lassign $argv netlist view module

set ports {}
set channel [open $netlist]
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction high low name]} {
        lappend ports [list $name $direction $high $low]
    } elseif {$inside && [regexp {^\s*(wire|endmodule|\w+_ASAP7)} $line]} {
        break
    }
}
close $channel
if {[llength $ports] == 0} {
    puts "tile box: FAILED, no ports of $module in $netlist"
    exit 1
}

set channel [open $view w]
puts $channel "library (${module}_box) {"
puts $channel "  delay_model : table_lookup;"
puts $channel "  time_unit : \"1ps\";"
puts $channel "  capacitive_load_unit (1,ff);"
puts $channel "  voltage_unit : \"1V\";"
puts $channel "  current_unit : \"1mA\";"
puts $channel "  leakage_power_unit : \"1pW\";"
puts $channel "  pulling_resistance_unit : \"1kohm\";"
puts $channel "  nom_voltage : 0.63;"
foreach port $ports {
    lassign $port name direction high low
    if {$high ne ""} {
        puts $channel "  type (${name}_bus) {"
        puts $channel "    base_type : array;"
        puts $channel "    data_type : bit;"
        puts $channel "    bit_width : [expr {abs($high - $low) + 1}];"
        puts $channel "    bit_from : $high;"
        puts $channel "    bit_to : $low;"
        puts $channel "    downto : [expr {$high >= $low ? "true" : "false"}];"
        puts $channel "  }"
    }
}
puts $channel "  cell ($module) {"
puts $channel "    is_macro_cell : true;"
puts $channel "    dont_touch : true;"
puts $channel "    dont_use : true;"
set bits 0
foreach port $ports {
    lassign $port name direction high low
    if {$high ne ""} {
        puts $channel "    bus ($name) \{"
        puts $channel "      bus_type : ${name}_bus;"
        incr bits [expr {abs($high - $low) + 1}]
    } else {
        puts $channel "    pin ($name) \{"
        incr bits
    }
    puts $channel "      direction : $direction;"
    if {$name eq "clk"} {
        puts $channel "      clock : true;"
    }
    puts $channel "    \}"
}
puts $channel "  }"
puts $channel "}"
close $channel
puts "tile box: [llength $ports] ports, $bits pins of $module in $view"
