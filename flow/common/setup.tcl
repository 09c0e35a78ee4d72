# Flow setup

proc flow_progress {text} {
    puts "flow: $text"
    flush stdout
}

proc flow_fail {text} {
    puts "flow: FAILED: $text"
    flush stdout
    exit 1
}

proc flow_block {} {
    return [ord::get_db_block]
}

proc flow_microns {dbu} {
    return [expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}]
}

# Read the technology, the cells and the Liberty of the flow's corner
proc flow_read_platform {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}

# Read the slow and fast corners, for the steps that repair hold
proc flow_read_platform_corners {} {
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
}

# Any query in the constraints that matches nothing stops the flow. The
# timer would only warn and drop the constraint.
proc flow_strict_query {command arguments} {
    set found [::flow_loose_$command {*}$arguments]
    if {[llength $found] == 0 && "-quiet" ni $arguments} {
        error "constraint matches nothing: $command $arguments"
    }
    return $found
}

proc flow_read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::flow_loose_$command
        proc ::$command {args} "flow_strict_query $command \$args"
    }
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    foreach command $queries {
        rename ::$command {}
        rename ::flow_loose_$command ::$command
    }
    if {$failed} {
        flow_fail "constraints: $message"
    }
}

# Set the wire model and the layers for routing and estimates
proc flow_set_wires {} {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc flow_dont_use {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Open the database of an earlier stage
proc flow_open_stage {name} {
    set file $::env(BUILD_DIR)/$name.odb
    if {![file exists $file]} {
        flow_fail "$file is missing: run the stage before"
    }
    read_db $file
    flow_progress "read $file"
}

# Save a stage as database, DEF and netlist
proc flow_save_stage {name} {
    set base $::env(BUILD_DIR)/$name
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
    flow_progress "wrote $base.odb, .def and .v"
}
