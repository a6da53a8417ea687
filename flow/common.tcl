# Flow session set-up

set design   $::env(HQS_DESIGN)
set kit      $::env(HQS_KIT)
set work     $::env(HQS_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(HQS_THREADS)] ? $::env(HQS_THREADS) : 4}]
file mkdir $work

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

# Hardened blocks that a level instantiates, as {lef liberty-prefix} pairs
set blocks {}
if {$design eq "hqs_top"} {
    set slice_work [file dirname $work]/hqs_slice
    set blocks [list [list $slice_work/hqs_slice.lef $slice_work/hqs_slice]]
}

proc read_views {{corners slow}} {
    global kit blocks
    foreach lef [read_list $kit/lef.list] {
        read_lef $lef
    }
    foreach block $blocks {
        read_lef [lindex $block 0]
    }

    # One corner, or several named in one session
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach liberty [read_list $kit/liberty_$corner.list] {
            read_liberty {*}$option $liberty
        }
        foreach block $blocks {
            read_liberty {*}$option [lindex $block 1]_$corner.lib
        }
    }

    # Keep out the kit's congested small cells, flops without a scan twin,
    # latches and the RVT set, which serves only as port driver and gate
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
}

# Read the functional constraints with scan enable free, and the wire values
proc read_constraints {} {
    global design platform
    set ::flow_scan_free 1
    read_sdc constraints/$design.func.sdc
    source $platform/setRC.tcl
}

proc save_stage {name} {
    global work
    write_db $work/$name.odb
    write_def $work/$name.def
    puts "flow: saved $work/$name.odb and $work/$name.def"
}
