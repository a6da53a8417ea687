#!/usr/bin/env python3
"""Routed netlist with the changed registers' cones of the patched netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")


def connections(text):
    """{pin: net} of a cell's connections; a concatenation gives one pin a bit."""
    table = {}
    for pin, net in PIN.findall(text + " "):
        if net.startswith("{"):
            bits = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                table[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            table[pin] = net.strip()
    return table


class Netlist:
    """A flat gate-level netlist: module header lines, cells and assigns."""

    def __init__(self, path):
        self.header = []
        self.cells = {}
        self.assigns = []
        self.order = []
        self.text = {}
        with open(path) as channel:
            text = channel.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.module = text[:text.index(";") + 1]
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            if re.match(r"(input|output|inout|wire)\b", statement):
                self.header.append(statement + " ;")
                continue
            if statement.startswith("assign"):
                self.assigns.append(statement + " ;")
                continue
            match = CELL.match(statement + ";")
            if not match:
                sys.exit(f"merge_netlist: can't read '{statement[:80]}' in {path}")
            master, name, pins = match.groups()
            name = name.strip()
            self.cells[name] = [master, connections(pins)]
            self.text[name] = statement + ";"
            if name.startswith("\\"):
                self.cells[name[1:]] = self.cells.pop(name)
                self.text[name[1:]] = self.text.pop(name)
                name = name[1:]
            self.order.append(name)

    def drivers(self, outputs):
        """{net: (cell, pin)} for the pins whose names are in outputs."""
        table = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(outputs, master, pin):
                    table[net] = (name, pin)
        return table


def is_output(outputs, master, pin):
    """Whether pin (or the bus that it is a bit of) is an output of master."""
    pins = outputs.get(master, ())
    return pin in pins or pin.split("[")[0] in pins


def written(name):
    """A name as Verilog needs it: escaped where it is no plain identifier."""
    if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) or name.startswith("1'b"):
        return name + " " if name.startswith("\\") else name
    return "\\" + name + " "


def read_outputs(liberty_lists):
    """{cell: set of output pins} from the Liberty files of the lists."""
    import gzip
    outputs = {}
    for listing in liberty_lists:
        for path in open(listing).read().split():
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as channel:
                cell = None
                pin = None
                for line in channel:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        outputs.setdefault(cell, set())
                        continue
                    match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                        outputs[cell].add(pin)
    return outputs


def merge(routed_path, patched, changed, outputs, prefix, output):
    """Write the routed netlist with the cones of the changed registers taken
    from the patched one, and return the number of cells copied."""
    routed = Netlist(routed_path)
    patched_path = patched.path
    # Map each patched net that a register, macro or port drives to the routed net
    routed_drivers = routed.drivers(outputs)
    routed_by_pin = {driver: net for net, driver in routed_drivers.items()}
    patched_drivers = patched.drivers(outputs)
    ports = set()
    for line in routed.header:
        match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))

    def is_boundary(cell):
        master = patched.cells[cell][0]
        return master.startswith(("SDFH", "DFF", "ICG", "fakeram")) or master not in outputs

    # Copy each changed register's cone, from its D pin back to registers,
    # macros and ports
    copied = {}
    net_names = {}

    def map_net(net):
        if net in net_names:
            return net_names[net]
        if net in ports or net.startswith("1'b"):
            net_names[net] = net
            return net
        driver = patched_drivers.get(net)
        if driver is None:
            sys.exit(f"merge_netlist: patched net {net} has no driver")
        cell, pin = driver
        if is_boundary(cell):
            mapped = routed_by_pin.get((cell, pin))
            if mapped is None:
                sys.exit(f"merge_netlist: {cell}/{pin} drives no net in the routed netlist")
            net_names[net] = mapped
            return mapped
        plain = net[1:] if net.startswith("\\") else net
        mapped = prefix + plain
        if not re.fullmatch(r"[\w$]+", mapped):
            mapped = "\\" + mapped
        net_names[net] = mapped
        copy_cell(cell)
        return mapped

    def copy_cell(cell):
        if cell in copied:
            return
        master, pins = patched.cells[cell]
        copied[cell] = None
        new_pins = {pin: map_net(net) for pin, net in pins.items()}
        copied[cell] = (prefix + cell, master, new_pins)

    rewired = 0
    for register in changed:
        if register not in patched.cells or register not in routed.cells:
            sys.exit(f"merge_netlist: register {register} is not in both netlists")
        data = patched.cells[register][1].get("D")
        if data is None:
            sys.exit(f"merge_netlist: register {register} has no D pin")
        routed.cells[register][1]["D"] = map_net(data)
        rewired += 1

    # Sweep routed cells that no longer drive anything
    loads = {}
    for name, (master, pins) in list(routed.cells.items()) + [(entry[0], (entry[1], entry[2])) for entry in copied.values()]:
        for pin, net in pins.items():
            if not is_output(outputs, master, pin):
                loads[net] = loads.get(net, 0) + 1
    assigned = set()
    for line in routed.assigns:
        match = re.match(r"assign\s+(\S+)\s*=\s*(.+?)\s*;", line)
        if match:
            assigned.add(match.group(2).strip())
            loads[match.group(2).strip()] = loads.get(match.group(2).strip(), 0) + 1
    output_ports = set()
    for line in routed.header:
        match = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            high, low, name = match.groups()
            if high is None:
                output_ports.add(name)
            else:
                output_ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    removed = []
    while True:
        dead = []
        for name, (master, pins) in routed.cells.items():
            if master.startswith(("SDFH", "DFF", "ICG", "fakeram", "TAPCELL")) or master not in outputs:
                continue
            driven = [net for pin, net in pins.items() if is_output(outputs, master, pin)]
            if driven and all(loads.get(net, 0) == 0 and net not in output_ports for net in driven):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            master, pins = routed.cells.pop(name)
            removed.append(name)
            for pin, net in pins.items():
                if not is_output(outputs, master, pin):
                    loads[net] -= 1

    # Write the merged netlist
    new_nets = sorted({net for entry in copied.values() for net in entry[2].values()
                       if net.lstrip("\\").startswith(prefix)})
    with open(output, "w") as channel:
        channel.write(f"// Merged by eco/merge_netlist.py from {routed_path} and {patched_path}\n")
        channel.write(routed.module + "\n")
        for line in routed.header:
            channel.write(" " + line + "\n")
        for net in new_nets:
            channel.write(f" wire {written(net)};\n")
        for name in routed.order:
            if name not in routed.cells:
                continue
            master, pins = routed.cells[name]
            if name not in changed:
                channel.write(" " + routed.text[name] + "\n")
                continue
            wiring = ",\n    ".join(f".{pin}({written(net)})" for pin, net in pins.items())
            channel.write(f" {master} {written(name)} ({wiring});\n")
        for name, master, pins in copied.values():
            wiring = ",\n    ".join(f".{pin}({written(net)})" for pin, net in pins.items())
            channel.write(f" {master} {written(name)} ({wiring});\n")
        for line in routed.assigns:
            channel.write(" " + line + "\n")
        channel.write("endmodule\n")
    print(f"merge_netlist: {rewired} registers take {len(copied)} cells of the patched netlist, "
          f"{len(removed)} routed cells left without loads are dropped")
    return len(copied)


def families(names, netlist):
    """Every register of netlist that shares a name, bit indexes aside, with one of names."""
    stems = {re.sub(r"\[\d+\]", "", name) for name in names}
    return {name for name, (master, pins) in netlist.cells.items()
            if master.startswith(("SDFH", "DFF")) and re.sub(r"\[\d+\]", "", name) in stems}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--compare", required=True,
                        help="command that takes GOLDEN CANDIDATE FOLDER DIFFERENCES, exits 0 equal, 1 differing")
    parser.add_argument("--liberty-list", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    outputs = read_outputs(options.liberty_list)
    patched = Netlist(options.patched)
    patched.path = options.patched
    print(f"merge_netlist: {len(patched.cells)} patched cells")

    # Take the cones of registers that differ, a whole register at a time,
    # until the merged netlist is equal to the patched one
    os.makedirs(options.work, exist_ok=True)
    changed = set()
    candidate = options.routed
    for round_number in range(1, options.rounds + 1):
        folder = os.path.join(options.work, f"compare_{round_number}")
        differences = os.path.join(options.work, f"differences_{round_number}.txt")
        status = subprocess.call(shlex.split(options.compare) + [options.patched, candidate, folder, differences])
        if status == 0:
            break
        if status != 1 or not os.path.exists(differences):
            sys.exit(f"merge_netlist: the comparison of round {round_number} gave no answer")
        found = [line.strip().lstrip("\\") for line in open(differences) if line.strip()]
        new = families(found, patched) - changed
        if not new:
            sys.exit(f"merge_netlist: round {round_number} found only registers already taken: {found[:5]}")
        changed |= new
        print(f"merge_netlist: round {round_number}, {len(found)} registers differ, "
              f"{len(changed)} registers with their words taken")
        copied = merge(options.routed, patched, sorted(changed), outputs, options.prefix, options.output)
        candidate = options.output
    else:
        sys.exit(f"merge_netlist: not equal after {options.rounds} rounds")
    if not changed:
        sys.exit("merge_netlist: the patched netlist is equal to the routed one")

    with open(os.path.join(options.work, "changed_registers.txt"), "w") as channel:
        channel.write("# registers whose cones come from the patched netlist\n")
        for name in sorted(changed):
            channel.write(name + "\n")
    print(f"merge_netlist: {len(changed)} registers take {copied} cells of the patched netlist; "
          f"the merged netlist is equal to it")
    print(f"merge_netlist: wrote {options.output}")


if __name__ == "__main__":
    main()
