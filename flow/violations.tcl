# Router violation stop

# Stop the stage when the router's report is missing or lists a violation
proc stop_on_violations {report stage} {
    if {![file exists $report]} {
        error "$stage: no violation report $report"
    }
    if {[file size $report] > 0} {
        error "$stage: the detailed route left violations, see $report"
    }
    puts "flow: $stage left no router violation"
}

# Run as a script: tclsh flow/violations.tcl REPORT STAGE
if {[info exists ::argv0] && [file normalize [info script]] eq [file normalize $::argv0]} {
    if {[catch {stop_on_violations {*}$::argv} message]} {
        puts stderr $message
        exit 1
    }
}
