# Withdrawn memory check

# Usage: tclsh flow/check_withdrawn.tcl KIT_FOLDER [NETLIST_OR_DEF ...]
set withdrawn fakeram_256x128
set kit [lindex $argv 0]
set files [lrange $argv 1 end]
if {$kit eq ""} {
    puts stderr "check_withdrawn: usage: tclsh flow/check_withdrawn.tcl KIT_FOLDER \[FILE ...\]"
    exit 2
}

# Take every list of the kit, and every file that a list names
set lists [glob -nocomplain -directory $kit *.list]
if {[llength $lists] == 0} {
    puts stderr "check_withdrawn: no lists in $kit"
    exit 1
}
set checked [concat $lists $files]
foreach list $lists {
    set channel [open $list]
    foreach entry [split [string trim [read $channel]] \n] {
        if {[file exists $entry]} {
            continue
        }
        if {[string first / $entry] >= 0} {
            puts stderr "check_withdrawn: $list names a missing file $entry"
            exit 1
        }
    }
    close $channel
}

# Search each file for the withdrawn name
set found 0
foreach path $checked {
    if {![file readable $path]} {
        puts stderr "check_withdrawn: cannot read $path"
        exit 1
    }
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string first $withdrawn $line] >= 0} {
            puts "check_withdrawn: $path:$number names $withdrawn"
            incr found
        }
    }
    close $channel
    puts "check_withdrawn: searched $path"
}
if {$found} {
    puts "check_withdrawn: FAIL, $found lines name $withdrawn"
    exit 1
}
puts "check_withdrawn: PASS, [llength $checked] files, none names $withdrawn"
