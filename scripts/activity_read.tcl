# SAIF read check of a level

package require json

proc say {text} {
    puts "activity read: $text"
    flush stdout
}

proc stop {text} {
    say "FAILED: $text"
    exit 1
}

foreach file [concat $::env(ACTIVITY_NETLISTS) $::env(ACTIVITY_SPEF) $::env(ACTIVITY_BLOCK_SPEF) \
                  $::env(ACTIVITY_SAIF) $::env(ACTIVITY_REPORT)] {
    if {![file exists $file]} {
        stop "no $file"
    }
}

# read the kit's views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach lib $::env(ACTIVITY_LIBERTY) {
    read_liberty $lib
}

# Link every level's final netlist, so that each block instance is made of
# its own cells and the SAIF can reach them.
foreach netlist $::env(ACTIVITY_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(ACTIVITY_TOP)
set block $::env(ACTIVITY_BLOCK)
set blocks {}
set own {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        set reference [get_property $cell ref_name]
        if {$block ne "" && ($reference eq $block || [string match "${block}_*" $reference])} {
            lappend blocks [get_full_name $cell]
        }
    }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set block_cells 0
foreach cell $leaves {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash > 0 && [lsearch -exact $blocks [string range $name 0 [expr {$slash - 1}]]] >= 0} {
        incr block_cells
    } else {
        lappend own $cell
    }
}
if {$block ne "" && ([llength $blocks] == 0 || $block_cells == 0)} {
    stop "no instance of $block was resolved to its netlist"
}
if {$block eq ""} {
    say "$::env(ACTIVITY_TOP): [llength $leaves] cells"
} else {
    say "$::env(ACTIVITY_TOP): [llength $leaves] cells, of them $block_cells in [llength $blocks] instances of $block resolved to its netlist"
}

# constraints and parasitics that the power run used
set ::SIGNOFF_MODE $::env(ACTIVITY_MODE)
read_sdc $::env(ACTIVITY_SDC)
read_spef $::env(ACTIVITY_SPEF)
foreach instance $blocks {
    read_spef -path $instance $::env(ACTIVITY_BLOCK_SPEF)
}

# annotate from the SAIF and keep read_saif's own count
set saif $::env(ACTIVITY_SAIF)
sta::redirect_string_begin
read_saif -scope $::env(ACTIVITY_SCOPE) $saif
set read_text [sta::redirect_string_end]
if {![regexp {Annotated ([0-9]+) pin activities} $read_text -> annotated]} {
    stop "read_saif of $saif reported no annotation: [string trim $read_text]"
}

# count the cell pins and nets that took activity
set from_saif 0
set clock_pins 0
set left {}
set nets [dict create]
foreach cell $leaves {
    foreach pin [get_pins -quiet -of_objects $cell] {
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "saif"} {
            incr from_saif
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        } elseif {$origin eq "clock"} {
            # The clock's own activity stands for the SAIF on clock tree pins
            incr clock_pins
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [get_property $pin direction] ni {ground power}
                && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend left "[get_full_name $pin] ($origin)"
            }
        }
    }
}
say "read_saif annotated $annotated pins: $from_saif cell pins on [dict size $nets] nets keep it, $clock_pins clock tree pins take the clock's, [llength $left] connected cell pins have none"
if {[llength $left] > $::env(ACTIVITY_UNANNOTATED_MAX)} {
    stop "[llength $left] connected pins without activity (at most $::env(ACTIVITY_UNANNOTATED_MAX)), [lrange $left 0 2] first"
}

# Compare the power with sign-off's on the same window. A level with blocks
# is only reported: its parasitics end at the block pins, so the nets that
# cross into a block lose the load inside it.
set scene [sta::cmd_scene]
set own_mw 0.0
foreach cell $own {
    set own_mw [expr {$own_mw + [lindex [sta::instance_power $cell $scene] 3] * 1000.0}]
}
if {[llength $blocks] > 0} {
    set total_mw [expr {[lindex [sta::design_power $scene] 3] * 1000.0}]
    say [format "from the SAIF the level's own cells draw %.4g mW and the block instances %.4g mW, not compared with sign-off" \
             $own_mw [expr {$total_mw - $own_mw}]]
    exit 0
}
set channel [open $::env(ACTIVITY_REPORT)]
set figures [dict get [json::json2dict [read $channel]] checks power figures]
close $channel
set signoff_mw [dict get $figures power_mw value]
set apart [expr {abs($own_mw - $signoff_mw) / $signoff_mw * 100.0}]
set verdict [expr {$apart <= $::env(ACTIVITY_POWER_TOLERANCE) ? "passed" : "FAILED"}]
say [format "from the SAIF the level draws %.4g mW, sign-off gives %.4g mW, %.1f%% apart (at most %s%%): %s" \
         $own_mw $signoff_mw $apart $::env(ACTIVITY_POWER_TOLERANCE) $verdict]
exit [expr {$verdict eq "passed" ? 0 : 1}]
