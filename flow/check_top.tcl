# Top floorplan checks

set chain_count 4

# Outline of about 6:1
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
if {$ratio < 5.5 || $ratio > 6.5 || abs($width - 1355.0) > 12.0 || abs($height - 226.0) > 4.0} {
    fail "die [format %.2f $width] x [format %.2f $height] um (ratio [format %.2f $ratio]), about 1355 x 226 expected"
} else {
    pass "die [format %.2f $width] x [format %.2f $height] um, ratio [format %.2f $ratio]"
}

# Six slices in a row under the strip, plain channels of at most 10 um
set slices {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "hqs_slice"} {
        lappend slices [list [um [[$inst getBBox] xMin]] $inst]
    }
}
set slices [lmap entry [lsort -real -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 6} {
    fail "[llength $slices] slices, 6 expected"
}
set previous ""
set channels {}
set bottoms {}
foreach inst $slices {
    set box [$inst getBBox]
    lappend bottoms [format %.2f [um [$box yMin]]]
    if {$previous ne ""} {
        lappend channels [expr {[um [$box xMin]] - $previous}]
    }
    set previous [um [$box xMax]]
    set slice_top [um [$box yMax]]
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slice_span $index [list [um [$box xMin]] [um [$box xMax]]]
}
if {[llength [lsort -unique $bottoms]] != 1} {
    fail "slices stand at different heights: $bottoms"
}
set widest [tcl::mathfunc::max {*}$channels]
if {$widest > 10.0 || [tcl::mathfunc::min {*}$channels] < 0} {
    fail "channels of [join [lmap c $channels {format %.2f $c}] {, }] um, at most 10 expected"
} else {
    pass "channels of [format %.2f $widest] um at most"
}
set west_margin [expr {[um [[[lindex $slices 0] getBBox] xMin]] - $die_lx}]
set east_margin [expr {$die_ux - $previous}]
set south_margin [expr {[lindex $bottoms 0] - $die_ly}]
set strip [expr {$die_uy - $slice_top}]
if {abs($west_margin - 2) > 0.5 || abs($east_margin - 2) > 0.5 || abs($south_margin - 2) > 0.5} {
    fail "margins west [format %.2f $west_margin], east [format %.2f $east_margin], south [format %.2f $south_margin] um, about 2 expected"
} else {
    pass "margins of about 2 um"
}
if {$strip < 24.0} {
    fail "strip of [format %.2f $strip] um over the slices, 24 expected"
} else {
    pass "strip of [format %.2f $strip] um over the slices"
}

# Keep-outs: every cell in the strip
set low 0
foreach cell $cells {
    if {[um [[$cell getBBox] yMin]] < $slice_top} {
        incr low
    }
}
if {$low} {
    fail "$low cells below the strip, in a channel or margin"
} else {
    pass "every cell in the strip; channels plain"
}

# Pins: queue manager centred north, credit returns under their slice on
# M7, the rest west; no signal pin above M7
set center [expr {($die_lx + $die_ux) / 2}]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers [pin_layer $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_side $bterm] side x y
    foreach layer $layers {
        if {[layer_number $layer] > 7} {
            lappend wrong "$name on $layer"
        }
    }
    if {[string match qm_* $name]} {
        if {$side ne "north" || abs($x - $center) > $width / 6} {
            lappend wrong "$name at $side [format %.1f $x]"
        }
    } elseif {[string match mac_* $name]} {
        regexp {\[(\d+)\]} $name -> bit
        set port [expr {[string match mac_credit_data* $name] ? $bit / 16 : $bit}]
        lassign [dict get $slice_span $port] left right
        if {$side ne "south" || $x < $left || $x > $right || $layers ne "M7"} {
            lappend wrong "$name at $side [format %.1f $x] on $layers"
        }
    } elseif {$side ne "west"} {
        lappend wrong "$name on the $side side"
    }
}
if {[llength $wrong]} {
    fail "[llength $wrong] pins misplaced, such as [lrange $wrong 0 2]"
} else {
    pass "queue-manager pins centred north, credit returns under their slices on M7, the rest west"
}
