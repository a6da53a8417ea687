# Routed design check

# Usage: tclsh flow/check_route.tcl BUILD_FOLDER LEVEL...
# A level passes when its detailed route left no violation, no signal net
# is unrouted, and its worst setup and hold slack on extracted wires are
# not negative. signoff/pending may list a miss as LEVEL_route_drc,
# LEVEL_unrouted, LEVEL_route_setup or LEVEL_route_hold. A level given as a
# folder holding 5_route.log, 5_4_eco.log and 6_final.log is checked from
# there.
set build [lindex $argv 0]
set levels [lrange $argv 1 end]
if {$build eq "" || [llength $levels] == 0} {
    puts stderr "check_route: usage: tclsh flow/check_route.tcl BUILD_FOLDER LEVEL..."
    exit 2
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read_file signoff/pending] \n] {
        lappend pending [lindex [string trim $line] 0]
    }
}

set failed 0
proc judge {level key ok figure} {
    global pending failed
    if {$ok} {
        puts "check_route: pass $level $figure"
    } elseif {$key in $pending} {
        puts "check_route: pending $level $figure, listed as $key"
    } else {
        puts "check_route: FAIL $level $figure, not listed in signoff/pending as $key"
        incr failed
    }
}

foreach level $levels {
    set folder [expr {[file isdirectory $level] ? $level : "$build/$level"}]
    set name [file tail $level]
    set logs {}
    foreach log {5_route 5_4_eco 6_final} {
        if {![file readable $folder/$log.log]} {
            puts "check_route: FAIL $name has no log $folder/$log.log"
            incr failed
            continue
        }
        dict set logs $log [read_file $folder/$log.log]
    }
    if {[dict size $logs] != 3} {
        continue
    }

    # Router violations: the count of the router's last iteration, in the
    # routing stage or in the ECO after it
    set counts [regexp -all -inline -line {Number of violations = (\d+)\.} [dict get $logs 5_route][dict get $logs 5_4_eco]]
    if {![llength $counts]} {
        puts "check_route: FAIL $name has no router violation count"
        incr failed
    } else {
        set violations [lindex $counts end]
        judge $name ${name}_route_drc [expr {$violations == 0}] "router violations $violations"
    }

    # Unrouted nets, slack and hold on extracted wires
    set text [dict get $logs 6_final]
    if {![regexp -line {^flow: unrouted nets (\d+)$} $text -> unrouted]} {
        puts "check_route: FAIL $name has no unrouted net count"
        incr failed
    } else {
        judge $name ${name}_unrouted [expr {$unrouted == 0}] "unrouted nets $unrouted"
    }
    foreach {kind key} {max route_setup min route_hold} {
        if {![regexp -line "^worst slack $kind (\\S+)\$" $text -> slack] || ![string is double -strict $slack]} {
            puts "check_route: FAIL $name has no worst $kind slack"
            incr failed
            continue
        }
        judge $name ${name}_$key [expr {$slack >= 0}] "worst [expr {$kind eq "max" ? "setup" : "hold"}] slack $slack ps"
    }
}
if {$failed} {
    exit 1
}
