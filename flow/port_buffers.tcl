# Buffers on bare ports

# Setup repair takes out a buffer that an earlier step put on a port net,
# and buffer_ports skips a port whose net already ends at a buffer, so a
# port can end up meeting logic directly. Each such signal port gets a
# buffer of its own next to its pin again.
proc bare_port {bterm clock_ports} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
        return 0
    }
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} continue
        return 1
    }
    return 0
}

proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    # Collect first, since each insertion makes new nets
    set bare {}
    foreach bterm [$block getBTerms] {
        if {[bare_port $bterm $clock_ports]} {
            lappend bare [$bterm getName]
        }
    }
    foreach name $bare {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set location [lmap value [lrange [$bterm getFirstPinLocation] 1 2] {ord::dbu_to_microns $value}]
        insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -location $location \
            -buffer_name port_buffer -net_name port_net
    }
    puts "flow: buffered [llength $bare] bare ports: $bare"
}
