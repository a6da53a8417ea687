# Withdrawn memory check

# Usage: tclsh flow/check_withdrawn.tcl KIT_FOLDER [FILE ...]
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

# Search each file for the withdrawn name, in blocks, so that binary views
# such as GDS are searched too. Each block keeps the tail of the one before,
# so that a name across two blocks is found.
set block 16777216
set overlap [expr {[string length $withdrawn] - 1}]
set found 0
foreach path $checked {
    if {![file readable $path] || ![file isfile $path]} {
        puts stderr "check_withdrawn: cannot read $path"
        exit 1
    }
    set channel [open $path rb]
    set tail ""
    set line 1
    while {![eof $channel]} {
        set text $tail[read $channel $block]
        set start 0
        while {[set at [string first $withdrawn $text $start]] >= 0} {
            set number [expr {$line + [regexp -all \n [string range $text 0 $at]]}]
            puts "check_withdrawn: $path:$number names $withdrawn"
            incr found
            set start [expr {$at + 1}]
        }
        set kept [expr {max([string length $text] - $overlap, $start)}]
        incr line [regexp -all \n [string range $text 0 [expr {$kept - 1}]]]
        set tail [string range $text $kept end]
    }
    close $channel
    puts "check_withdrawn: searched $path"
}
if {$found} {
    puts "check_withdrawn: FAIL, $found places name $withdrawn"
    exit 1
}
puts "check_withdrawn: PASS, [llength $checked] files, none names $withdrawn"
