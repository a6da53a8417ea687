# Patched synthesis with the routed slice's scan structure

source flow/common.tcl
read_views {slow}
read_verilog $::env(HQS_SYNTH)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Read the routed slice's flops, clock gates and scan outputs
set flops {}
set gates {}
set outputs {}
set channel [open $::env(HQS_TABLE)]
foreach line [split [string trim [read $channel]] \n] {
    switch [lindex $line 0] {
        flop {dict set flops [lindex $line 1] [lrange $line 2 end]}
        gate {lappend gates [lindex $line 1]}
        output {dict set outputs [lindex $line 1] [lrange $line 2 end]}
    }
}
close $channel

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "target_netlist: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_enable [port_net scan_en]

# Take a net off a port or pin, and remove a tie cell left without loads
proc release {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Give every flop the routed master and its scan enable, keeping its nets
set new_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $flops $name]} {
        set scan_master [$db findMaster [lindex [dict get $flops $name] 0]]
    } else {
        # A register that the routed slice lacks takes the smallest scan flop
        if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} [$master getName]]} {
            error "target_netlist: new register $name is a [$master getName], which has no scan twin"
        }
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
        lappend new_flops $name
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
}
set missing {}
dict for {name entry} $flops {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
    }
}
puts "target_netlist: [dict size $flops] routed flops, [llength $missing] of them gone, [llength $new_flops] new"
foreach name $missing {
    puts "target_netlist: gone $name"
}

# Return the net that a flop's QN drives, making one where it has none
proc output_net {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "target_netlist: scan source $name is gone"
    }
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan]
        $pin connect $net
    }
    return $net
}

proc source_net {kind name} {
    return [expr {$kind eq "port" ? [port_net $name] : [output_net $name]}]
}

# Stitch the chains as routed. A flop that is gone is bridged: its
# successor takes the gone flop's own source.
proc chain_source {name} {
    global flops block
    lassign [dict get $flops $name] master kind source
    while {$kind eq "flop" && [$block findInst $source] eq "NULL"} {
        lassign [dict get $flops $source] master kind source
    }
    return [list $kind $source]
}
dict for {name entry} $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    [$inst findITerm SI] connect [source_net {*}[chain_source $name]]
}

# New registers join the end of the shortest chain, ahead of its scan output
set lengths {}
dict for {port entry} $outputs {
    set length 0
    set source [lindex $entry 1]
    while {[lindex $entry 0] eq "flop"} {
        incr length
        set entry [dict get $flops [lindex $entry 1]]
        set entry [lrange $entry 1 2]
    }
    lappend lengths [list $length $port]
}
set shortest [lindex [lsort -integer -index 0 $lengths] 0 1]
foreach name $new_flops {
    lassign [dict get $outputs $shortest] kind source
    [[$block findInst $name] findITerm SI] connect [source_net $kind $source]
    dict set outputs $shortest [list flop $name]
    puts "target_netlist: new register $name joins the chain of $shortest"
}

# Drive the scan outputs from the last flops, in place of the RTL's ties
dict for {port entry} $outputs {
    lassign $entry kind source
    while {$kind eq "flop" && [$block findInst $source] eq "NULL"} {
        lassign [dict get $flops $source] master kind source
    }
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    release $old
    $bterm connect [source_net $kind $source]
}

# Open every clock gate while shifting
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    release $old
    incr opened
}
puts "target_netlist: $opened clock gates opened by scan_en"

write_verilog $::env(HQS_TARGET)
puts "target_netlist: wrote $::env(HQS_TARGET)"
