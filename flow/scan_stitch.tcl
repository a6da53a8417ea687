# Scan stitching by location

# Expects scan_groups: a list of {chain-count flop-list} pairs, each group cut
# into chains of equal length. Chains take the ports scan_in[k] and
# scan_out[k] in order, k counting from scan_first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(10.8 * $dbu)}]

proc flop_position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands of 10.8 um from north to south, alternating direction
proc serpentine {flops} {
    global band
    set keyed {}
    foreach inst $flops {
        lassign [flop_position $inst] x y
        set row [expr {-($y / $band)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $pin connect $net
    }
    return $net
}

# Take away a net that no longer has a load, with its driver when that is
# a tie cell, a buffer or an inverter, and so on back toward the tie
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead $input
    }
}

# Take an output port off the constant that the RTL ties it to, and onto a
# net
proc drive_port {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead $old
    }
    $bterm connect $net
}

# Cut the groups into chains, order each chain and connect it
set chain_index $scan_first
set report {}
foreach group $scan_groups {
    lassign $group count flops
    set total [llength $flops]
    if {$total < $count} {
        error "scan_stitch: $total flops for $count chains"
    }
    # Split the group into vertical strips of equal count, west to east
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [flop_position $inst] 0] $inst]
    }
    set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [serpentine [lrange $by_x $first $last]]
        set previous [port_net scan_in\[$chain_index\]]
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [output_net $inst]
        }
        drive_port scan_out\[$chain_index\] $previous
        lappend report [list $chain_index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr chain_index
    }
}

# Record the chains for the checks and the shift test
set channel [open $work/scan_chains.txt w]
puts $channel "# chain length first last"
foreach entry $report {
    puts $channel [join $entry " "]
    puts "scan_stitch: chain [lindex $entry 0], [lindex $entry 1] flops"
}
close $channel
