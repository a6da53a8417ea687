# Placement slack check

# Usage: tclsh flow/check_slack.tcl BUILD_FOLDER LEVEL_OR_LOG...
# A level's worst setup slack after placement must not be negative, unless
# signoff/pending lists it under LEVEL_place_slack. The placement target of
# -44 ps is printed beside it.
set target -44.0
set build [lindex $argv 0]
set levels [lrange $argv 1 end]
if {$build eq "" || [llength $levels] == 0} {
    puts stderr "check_slack: usage: tclsh flow/check_slack.tcl BUILD_FOLDER LEVEL_OR_LOG..."
    exit 2
}
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        lappend pending [lindex [string trim $line] 0]
    }
    close $channel
}
set failed 0
foreach level $levels {
    if {[file isfile $level]} {
        set log $level
        set level [file rootname [file tail $level]]
    } else {
        set log $build/$level/3_place.log
    }
    if {![file readable $log]} {
        puts "check_slack: FAIL $level has no placement log $log"
        incr failed
        continue
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^worst slack max (\S+)$} $text -> slack] || ![string is double -strict $slack]} {
        puts "check_slack: FAIL no worst slack in $log"
        incr failed
        continue
    }
    set key ${level}_place_slack
    set figures "worst setup slack $slack ps"
    if {[regexp -line {^tns max (\S+)$} $text -> tns]} {
        append figures ", TNS $tns ps"
    }
    append figures ", placement target $target ps"
    if {$slack >= 0} {
        puts "check_slack: pass $level $figures"
    } elseif {$key in $pending} {
        puts "check_slack: pending $level $figures, listed as $key"
    } else {
        puts "check_slack: FAIL $level $figures, not listed in signoff/pending as $key"
        incr failed
    }
}
if {$failed} {
    exit 1
}
