# Slice floorplan checks

set chain_count 4
set halo 2.16

# Size and utilization
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - 216.8) > 4.0 || abs($height - 197.5) > 4.0} {
    fail "die [format %.2f $width] x [format %.2f $height] um, about 216.8 x 197.5 expected"
} else {
    pass "die [format %.2f $width] x [format %.2f $height] um"
}
if {$utilization < 60.0 || $utilization > 66.0} {
    fail "utilization [format %.1f $utilization]%, 60 to 66% expected (target 63%)" floorplan_utilization
} elseif {[listed floorplan_utilization]} {
    fail "utilization [format %.1f $utilization]% is met, so floorplan_utilization_$design must leave signoff/pending"
} else {
    pass "utilization [format %.1f $utilization]% of the core"
}

# Memories: 15 of 256x64 and 9 of 256x34, in columns three high
set counts [dict create fakeram_256x64 0 fakeram7_256x34 0]
set columns {}
set center [expr {($die_lx + $die_ux) / 2}]
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {![dict exists $counts $name]} {
        fail "memory [$inst getName] is a $name"
        continue
    }
    dict incr counts $name
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set orient [$inst getOrient]
    # fakeram pins lie on the master's west edge, so MY turns them east
    set pin_x [expr {$orient eq "MY" ? $right : $left}]
    set far_x [expr {$orient eq "MY" ? $left : $right}]
    if {$orient ni {R0 MY}} {
        fail "memory [$inst getName] is turned $orient"
    } elseif {abs($pin_x - $center) > abs($far_x - $center)} {
        fail "memory [$inst getName] ($orient) has its pins away from the logic"
    }
    dict lappend columns [format %.1f $pin_x] $inst
}
if {[dict get $counts fakeram_256x64] != 15 || [dict get $counts fakeram7_256x34] != 9} {
    fail "memories: $counts, 15 fakeram_256x64 and 9 fakeram7_256x34 expected"
} else {
    pass "24 memories, pins facing the logic"
}
set heights {}
dict for {x members} $columns {
    lappend heights [llength $members]
}
if {[dict size $columns] != 8 || [lsort -unique $heights] ne "3"} {
    fail "memory columns: [dict size $columns] columns of $heights, 8 of 3 expected"
} else {
    pass "8 memory columns, three high"
}

# Keep-outs: no cell within the halo of a memory
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[um [$box xMin]] - $halo + 0.01}]
    set ly [expr {[um [$box yMin]] - $halo + 0.01}]
    set ux [expr {[um [$box xMax]] + $halo - 0.01}]
    set uy [expr {[um [$box yMax]] + $halo - 0.01}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[um [$cell_box xMax]] > $lx && [um [$cell_box xMin]] < $ux && [um [$cell_box yMax]] > $ly && [um [$cell_box yMin]] < $uy} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside the $halo um keep-out of the memories"
} else {
    pass "no cell inside the $halo um keep-out of the memories"
}

# Pins: signals on the north edge, at most M6; supplies on M6
set wrong {}
foreach bterm [$block getBTerms] {
    set layers [pin_layer $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layers ne "M6"} {
            lappend wrong "[$bterm getName] on $layers"
        }
        continue
    }
    lassign [pin_side $bterm] side
    if {$side ne "north"} {
        lappend wrong "[$bterm getName] on the $side side"
    }
    foreach layer $layers {
        if {[layer_number $layer] > 6} {
            lappend wrong "[$bterm getName] on $layer"
        }
    }
}
if {[llength $wrong]} {
    fail "[llength $wrong] pins misplaced, such as [lrange $wrong 0 2]"
} else {
    pass "signal pins on the north edge, supply pins on M6"
}
