# Pin registers and event stages above their slice

# The registers at a slice's own top pins (MAC credit in and out) and at its
# rst_n and req_ready are drawn toward the port level in the middle of the
# die, up to 500 um from their pins. Each slice's set is therefore held in a
# small region at the foot of the strip, right where the credit wires come up
# on M7 and over the slice's reset and ready pins. The placer closes a region
# to all other cells, so it is kept to the width of those pins and 20 rows.

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# Walk from a net forward to the first registers, or back to the register
# that drives it, through at most three gates
proc registers_at {direction net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 3} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {$direction eq "in" && [$iterm isInputSignal]} {
            lappend found $inst
            if {![is_register $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend found {*}[registers_at in [$out getNet] [expr {$depth + 1}]]
                    }
                }
            }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            lappend found $inst
            if {![is_register $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend found {*}[registers_at out [$input getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $found
}

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

set region_bottom [expr {int(($slice_top + $halo) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_top [expr {$region_bottom + 20 * $row_height}]
set region_margin [expr {int(5 * $dbu)}]
foreach inst $slices {
    regexp {(\d+)\D*$} [$inst getName] -> port

    # Collect the credit pins' logic, the last reset stage and the ready stage
    set nets [list [port_net mac_credit_valid\[$port\]] in [port_net mac_credit_resync\[$port\]] out \
        [[$inst findITerm rst_n] getNet] out [[$inst findITerm req_ready] getNet] in]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend nets [port_net mac_credit_data\[[expr {16 * $port + $bit}]\]] in
    }
    set members {}
    foreach {net direction} $nets {
        set found [registers_at $direction $net]
        set registers 0
        foreach cell $found {
            incr registers [is_register $cell]
        }
        if {$registers == 0} {
            error "floorplan: no register at net [$net getName] of [$inst getName]"
        }
        lappend members {*}$found
    }

    # Hold them over the span of those pins
    set pin_boxes [list [[$inst findITerm rst_n] getBBox] [[$inst findITerm req_ready] getBBox]]
    foreach name [list mac_credit_valid\[$port\] mac_credit_resync\[$port\]] {
        lappend pin_boxes [[$block findBTerm $name] getBBox]
    }
    set left [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box xMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box xMax}]]
    foreach bit {0 15} {
        set box [[$block findBTerm mac_credit_data\[[expr {16 * $port + $bit}]\]] getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    set region [odb::dbRegion_create $block pin_registers_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$left - $region_margin}] $region_bottom [expr {$right + $region_margin}] $region_top
    set group [odb::dbGroup_create $region pin_registers_$port]
    set count 0
    foreach member [lsort -unique $members] {
        if {[$member getGroup] ne "NULL"} {
            continue
        }
        $group addInst $member
        incr count
    }
    puts "flow: region pin_registers_$port holds $count cells, x [expr {($left - $region_margin) / double($dbu)}] to [expr {($right + $region_margin) / double($dbu)}] um"
}

# The slice's evt_ready comes out late, and it feeds the enables of the
# event stage's clock gates, whose clock arrives well ahead of the
# registers. Placed freely, a stage is drawn toward the event router in the
# middle of the die, up to 500 um from its slice. Each stage (its clock
# gates and their enable logic, its gated registers and the registers at
# evt_valid and evt_data) is therefore held in a region of its own right
# above the pin registers, over the slice's evt_ready and evt_valid pins.
# The records from the router then cross the die instead, from registers
# early in the cycle.
set stage_density 0.4
set stage_rows 20
foreach inst $slices {
    regexp {(\d+)\D*$} [$inst getName] -> port
    set members [registers_at in [[$inst findITerm evt_ready] getNet]]
    foreach iterm [$inst getITerms] {
        if {[string match evt_valid [[$iterm getMTerm] getName]] || [string match evt_data* [[$iterm getMTerm] getName]]} {
            lappend members {*}[registers_at out [$iterm getNet]]
        }
    }
    if {![llength [lmap member $members {expr {[is_register $member] ? $member : [continue]}}]]} {
        error "floorplan: no event stage register at the evt pins of [$inst getName]"
    }

    # Add the registers behind each clock gate
    set gates [lmap member $members {expr {[string match ICG* [[$member getMaster] getName]] ? $member : [continue]}}]
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend members [$iterm getInst]
            }
        }
    }
    set members [lmap member [lsort -unique $members] {
        expr {[$member getGroup] eq "NULL" ? $member : [continue]}
    }]

    # Size the region for the members' area at a low density
    set area 0.0
    foreach member $members {
        set master [$member getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width [expr {int($area / ($stage_density * $stage_rows * $row_height))}]
    set pins [list [[$inst findITerm evt_ready] getBBox] [[$inst findITerm evt_valid] getBBox]]
    set left [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
    set middle [expr {($left + $right) / 2}]
    set half [expr {max(($right - $left) / 2 + $region_margin, $width / 2)}]
    set bottom $region_top
    set top [expr {$region_top + $stage_rows * $row_height}]
    set region [odb::dbRegion_create $block event_stage_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$middle - $half}] $bottom [expr {$middle + $half}] $top
    set group [odb::dbGroup_create $region event_stage_$port]
    foreach member $members {
        $group addInst $member
    }
    puts "flow: region event_stage_$port holds [llength $members] cells with [llength $gates] clock gates,\
          x [expr {($middle - $half) / double($dbu)}] to [expr {($middle + $half) / double($dbu)}] um"
}
