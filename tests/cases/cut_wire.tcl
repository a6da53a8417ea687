# Routed slice with one signal wire cut

source flow/common.tcl
read_views slow
read_db $::env(HQS_START)

# Remove the wire of the first routed signal net
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
        && [llength [$net getITerms]] >= 2} {
        puts "cut_wire: removed the wire of [$net getName]"
        odb::dbWire_destroy [$net getWire]
        break
    }
}
write_db $work/5_4_eco.odb
