# Scan structure of the routed slice

source flow/common.tcl
read_views {slow}
read_db $::env(HQS_START)
set block [ord::get_db_block]

# Follow a scan input back through buffers and inverters to the flop or port
# that feeds it. Repair may have split the chain's nets with buffers or
# inverter pairs, so the number of inverters must be even.
proc scan_source {net} {
    set inverted 0
    while 1 {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set source [list port $port]
            break
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            error "scan_table: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set source [list flop [$inst getName]]
            break
        }
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            error "scan_table: [$inst getName] ($master) lies on a scan path"
        }
    }
    if {$inverted} {
        error "scan_table: an odd number of inverters feeds [$net getName]"
    }
    return $source
}

# Write each flop's master and scan source, each scan output's source and
# each clock gate
set channel [open $::env(HQS_TABLE) w]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set source [scan_source [[$inst findITerm SI] getNet]]
        puts $channel [list flop [$inst getName] $master {*}$source]
        incr flops
    } elseif {[string match ICG* $master]} {
        puts $channel [list gate [$inst getName] $master]
    }
}
set outputs 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        puts $channel [list output [$bterm getName] {*}[scan_source [$bterm getNet]]]
        incr outputs
    }
}
close $channel
puts "scan_table: $flops flops and $outputs scan outputs written to $::env(HQS_TABLE)"
