# Functional ECO hook of the place-and-route tool

# Rewire the loaded layout until its registers, macros and ports take the
# signals of the netlist at path. Cells that still serve stay; new cells get
# a place near their loads, which is legalized afterwards. Returns the number
# of nets whose pins changed.
proc take_netlist {path} {
    return [update_netlist $path]
}
