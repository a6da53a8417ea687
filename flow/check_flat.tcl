# Flat timing check

# Usage: tclsh flow/check_flat.tcl FOLDER
# Each of the four flat runs (func and shift, slow and fast) must have
# written its summary to FOLDER, with worst setup and hold slack not
# negative, unless signoff/pending lists the miss as
# flat_MODE_CORNER_setup or flat_MODE_CORNER_hold.
set folder [lindex $argv 0]
if {$folder eq ""} {
    puts stderr "check_flat: usage: tclsh flow/check_flat.tcl FOLDER"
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
foreach mode {func shift} {
    foreach corner {slow fast} {
        set name flat_${mode}_$corner
        set path $folder/$name.txt
        if {![file readable $path]} {
            puts "check_flat: FAIL no summary $path"
            incr failed
            continue
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        foreach {kind check} {max setup min hold} {
            if {![regexp -line "^worst slack $kind (\\S+)\$" $text -> slack] || ![string is double -strict $slack]} {
                puts "check_flat: FAIL $name has no worst $kind slack"
                incr failed
                continue
            }
            set key ${name}_$check
            if {$slack >= 0} {
                puts "check_flat: pass $mode $corner $check slack $slack ps"
            } elseif {$key in $pending} {
                puts "check_flat: pending $mode $corner $check slack $slack ps, listed as $key"
            } else {
                puts "check_flat: FAIL $mode $corner $check slack $slack ps, not listed in signoff/pending as $key"
                incr failed
            }
        }
    }
}
if {$failed} {
    exit 1
}
