# Tile views

proc cluster_read_tile {} {
    read_lef $::env(TILE_LEF)
    read_liberty $::env(TILE_SLOW_LIB)
}

proc cluster_read_tile_corners {} {
    read_lef $::env(TILE_LEF)
    read_liberty -corner slow $::env(TILE_SLOW_LIB)
    read_liberty -corner fast $::env(TILE_FAST_LIB)
}

# The tile instances in index order, found by their master
proc cluster_tiles {} {
    set tiles {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TILE_MODULE)} {
            continue
        }
        if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
            flow_fail "floorplan: cannot tell the index of tile [$inst getName]"
        }
        lappend tiles [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}

# Instances whose names match any of the patterns. Escapes are dropped from
# the names first, so that a bracket in a name is matched by ?.
proc cluster_find_insts {patterns} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
