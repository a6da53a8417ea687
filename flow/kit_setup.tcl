# Kit set-up for ASAP7

# Run with tclsh: tclsh flow/kit_setup.tcl OUTPUT_FOLDER [WITHDRAWN_SHAPE ...]
set output [lindex $argv 0]
set withdrawn [lrange $argv 1 end]
if {$output eq ""} {
    puts stderr "usage: tclsh flow/kit_setup.tcl OUTPUT_FOLDER \[WITHDRAWN_SHAPE ...\]"
    exit 2
}
if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "kit_setup: FLOW_HOME is not set"
    exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output

# Cell flavours: LVT for logic, SLVT for timing repair, RVT for the clock gate
# that the RTL instantiates and for the port drivers of the constraints
set flavours {L SL R}
set liberty_tags {LVT SLVT RVT}

# Memories of the design
set memories {fakeram_256x64 fakeram7_256x34}

# Take the release's macro list without the withdrawn shapes, which the
# caller names, so that no hand-off file spells them out
set release {}
foreach path [lsort [glob -directory $platform/lef fakeram*.lef]] {
    set shape [file rootname [file tail $path]]
    if {$shape ni $withdrawn} {
        lappend release $shape
    }
}
foreach memory $memories {
    if {$memory in $withdrawn} {
        puts stderr "kit_setup: $memory is withdrawn"
        exit 1
    }
    if {$memory ni $release} {
        puts stderr "kit_setup: $memory is not in the release"
        exit 1
    }
}
puts "kit_setup: left out [llength $withdrawn] withdrawn shapes: [join $withdrawn {, }]"

proc require {path} {
    if {![file exists $path]} {
        puts stderr "kit_setup: missing $path"
        exit 1
    }
    return $path
}

proc write_list {path entries} {
    set channel [open $path w]
    foreach entry $entries {
        puts $channel $entry
    }
    close $channel
    puts "kit_setup: wrote $path ([llength $entries] files)"
}

# Collect LEF views
set lef [list [require $platform/lef/asap7_tech_1x_201209.lef]]
foreach flavour $flavours {
    lappend lef [require $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach memory $memories {
    lappend lef [require $platform/lef/$memory.lef]
}

# Collect Liberty views by corner
foreach corner {SS FF TT} name {slow fast typical} {
    set liberty {}
    foreach tag $liberty_tags {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend liberty [require $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz]
        }
        lappend liberty [require $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
    }
    # The memories have a typical view only, used at both corners under a 10% derate
    foreach memory $memories {
        lappend liberty [require $platform/lib/NLDM/$memory.lib]
    }
    set lists($name) $liberty
}

# Collect GDS; the memories are abstracts and have no layout in the platform
set gds {}
foreach flavour $flavours {
    lappend gds [require $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds]
}

write_list $output/lef.list $lef
write_list $output/liberty_slow.list $lists(slow)
write_list $output/liberty_fast.list $lists(fast)
write_list $output/liberty_typical.list $lists(typical)
write_list $output/gds.list $gds
write_list $output/macros.list $memories
write_list $output/release_macros.list $release
