# Scan groups by level

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

if {$design eq "hqs_slice"} {
    # Four chains over all flops of the slice
    set scan_first 0
    set scan_groups [list [list 4 [scan_flops $block]]]
} else {
    source flow/top_scan_groups.tcl
}
