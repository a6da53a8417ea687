# Layout picture of a placed level

set kit $::env(HQS_KIT)
set def $::env(HQS_DEF)
set image $::env(HQS_IMAGE)

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

# Read the views and the layout
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
if {[info exists ::env(HQS_BLOCK_LEFS)]} {
    foreach lef $::env(HQS_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $def

# Show cell and memory outlines and pins; leave the grid and cell layouts
# out, and the wires too unless HQS_WIRES names the layers to show
set wires [expr {[info exists ::env(HQS_WIRES)] ? $::env(HQS_WIRES) : ""}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] in $wires} {
        continue
    }
    if {[$layer getRoutingLevel] > 1 || [$layer getType] eq "CUT"} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
set hidden [expr {$wires eq "" ? {Signal Power Ground Clock} : {Power Ground}}]
foreach kind $hidden {
    lappend options -display_option [list "Nets/$kind" false]
}
# Draw at 0.2 um a pixel, the coarsest at which cells still show
save_image -resolution 0.2 {*}$options $image
puts "picture: wrote $image"
