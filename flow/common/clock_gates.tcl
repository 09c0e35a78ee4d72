# Clock gate placement

# The clock gates of the block, by master name
proc clock_gate_insts {} {
    set gates {}
    foreach inst [[flow_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Centre each clock gate on the centroid of the cells that it clocks. The
# caller legalizes afterwards.
proc clock_gates_to_centroids {} {
    set moved 0
    set travel 0.0
    foreach gate [clock_gate_insts] {
        if {[$gate isFixed]} {
            continue
        }
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            flow_fail "clock gates: [$gate getName] drives no net"
        }

        # find the centroid of the loads
        set xs {}
        set ys {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] == 0} {
            flow_fail "clock gates: [$gate getName] clocks nothing"
        }
        set x [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]

        # move the gate there
        set box [$gate getBBox]
        set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set travel [expr {$travel + abs($x - $old_x) + abs($y - $old_y)}]
        $gate setLocation [expr {round($x - [$box dx] / 2)}] [expr {round($y - [$box dy] / 2)}]
        incr moved
    }
    if {$moved == 0} {
        flow_fail "clock gates: no clock gate found"
    }
    flow_progress [format "clock gates: %d moved to their registers' centroids, %.1f um on average" $moved \
        [expr {[flow_microns $travel] / $moved}]]
}
