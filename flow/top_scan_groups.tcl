# Top scan groups

# The configuration registers, clocked behind the divider's gate, get
# scan_in[24] to themselves; the core registers share scan_in[25] to [27].
set scan_first 24
set cfg_flops {}
set core_flops {}
foreach inst [scan_flops $block] {
    # Walk the clock back through buffers and gates to its root
    set net [[$inst findITerm CLK] getNet]
    set behind_divider 0
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match *u_cfg_gate* [$driver getName]]} {
            set behind_divider 1
            break
        }
        # Step back through a gate's clock pin, or a buffer's input
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net "NULL"
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set net [$pin getNet]
                }
            }
        }
    }
    if {$behind_divider} {
        lappend cfg_flops $inst
    } else {
        lappend core_flops $inst
    }
}
puts "scan_groups: [llength $cfg_flops] configuration and [llength $core_flops] core flops"
set scan_groups [list [list 1 $cfg_flops] [list 3 $core_flops]]
