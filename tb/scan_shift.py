#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import threading
import time

FLAVOURS = ("R", "L", "SL")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    say(text)
    print("SCAN CHECK FAIL", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, width)
        self.cells = {}        # instance -> (master, {pin: [net bits, MSB first]})
        self.aliases = []      # (target, source) pairs of assign statements
        self.widths = {}       # bus name -> width


def bit_names(text_tokens, widths):
    """Net bits of one connection, MSB first"""
    tokens = [t for t in text_tokens if t not in "{},"]
    bits = []
    position = 0
    while position < len(tokens):
        name = tokens[position].lstrip("\\")
        if tokens[position + 1:position + 2] == ["["] and tokens[position + 3:position + 4] == [":"]:
            high = int(tokens[position + 2])
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 6
            continue
        if widths.get(name, 1) > 1:
            bits += [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
        else:
            bits.append(name)
        position += 1
    return bits


def read_netlist(path):
    """Modules of a flat structural netlist as the layout tool writes it"""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if len(names) > 5 and names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    module.ports[name.lstrip("\\")] = (tokens[0], width)
                    module.widths[name.lstrip("\\")] = width
            continue
        if tokens[0] in ("wire", "reg", "supply0", "supply1"):
            if len(tokens) > 6 and tokens[1] == "[":
                for name in tokens[6:]:
                    if name != ",":
                        module.widths[name.lstrip("\\")] = int(tokens[2]) - int(tokens[4]) + 1
            continue
        if tokens[0] == "assign":
            equal = tokens.index("=")
            targets = bit_names(tokens[1:equal], module.widths)
            sources = bit_names(tokens[equal + 1:], module.widths)
            module.aliases += list(zip(targets, sources))
            continue
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = bit_names(tokens[position + 3:end], module.widths)
                position = end + 1
            else:
                position += 1
        module.cells[name] = (master, pins)
    return modules


def expand_port(module, port):
    direction, width = module.ports[port]
    if width == 1:
        return [port]
    return [f"{port}[{bit}]" for bit in range(width - 1, -1, -1)]


class Tracer:
    """Follows scan chains through flops, buffers, inverters and blocks"""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks     # block module name -> {input bit: (output bit, flops, inversions)}
        self.loads = {}
        self.drivers = {}
        for target, source in module.aliases:
            self.loads.setdefault(source, []).append(("assign", target))
        for name, (master, pins) in module.cells.items():
            for pin, nets in pins.items():
                if master in blocks:
                    port_bits = expand_port(blocks[master]["module"], pin)
                    for port_bit, net in zip(port_bits, nets):
                        self.loads.setdefault(net, []).append((name, port_bit))
                else:
                    for net in nets:
                        self.loads.setdefault(net, []).append((name, pin))

    def next_stage(self, net):
        """Scan stages reached from a net: (kind, where, inversions)"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                master, pins = self.module.cells[name]
                if master in self.blocks:
                    if pin in self.blocks[master]["chains"]:
                        found.append(("block", (name, pin), inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PASS_THROUGH.match(master) and pin == "A":
                    step = 1 if master.startswith("INV") else 0
                    pending.append((pins["Y"][0], inversions + step))
            if current.split("[")[0] in self.module.ports \
                    and self.module.ports[current.split("[")[0]][0] == "output":
                found.append(("port", current, inversions))
        return found

    def trace(self, start, ends):
        """Flops and inversions from an input bit to the output bit it reaches"""
        flops = 0
        inversions = 0
        net = start
        path = []
        for _ in range(1000000):
            stages = [s for s in self.next_stage(net) if not (s[0] == "port" and s[1] not in ends)]
            if not stages:
                return None, flops, inversions, f"ends after {flops} flops at net {net} with no next stage"
            if len(stages) > 1:
                return None, flops, inversions, f"branches after {flops} flops at net {net}: {stages[:3]}"
            kind, where, steps = stages[0]
            inversions += steps
            if kind == "port":
                return where, flops, inversions, ""
            if kind == "flop":
                flops += 1
                inversions += 1
                net = self.module.cells[where][1]["QN"][0]
                path.append(where)
                continue
            name, pin = where
            master = self.module.cells[name][0]
            out_bit, block_flops, block_inversions = self.blocks[master]["chains"][pin]
            flops += block_flops
            inversions += block_inversions
            port_bits = expand_port(self.blocks[master]["module"], out_bit.split("[")[0])
            nets = self.module.cells[name][1].get(out_bit.split("[")[0], [])
            net = dict(zip(port_bits, nets)).get(out_bit)
            if net is None:
                return None, flops, inversions, f"block {name} leaves {out_bit} unconnected"
        return None, flops, inversions, "did not end"


def trace_level(module, blocks, chains):
    tracer = Tracer(module, blocks)
    ends = {f"scan_out[{k}]" for k in range(chains)}
    result = {}
    for k in range(chains):
        end, flops, inversions, problem = tracer.trace(f"scan_in[{k}]", ends)
        result[f"scan_in[{k}]"] = (end, flops, inversions, problem)
    return result


def cell_models(cell_folder, work):
    """Kit models under every threshold flavour that the netlists use"""
    sources = sorted(glob.glob(os.path.join(cell_folder, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(cell_folder, "empty.v"))
    if len(sources) < 2:
        fail(f"no cell models in {cell_folder}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as output:
        for flavour in FLAVOURS:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
                output.write("\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("hqs_slice", "hqs_top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="netlist of the slice, for the top")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macros", required=True, help="folder of the memory models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs the bench on the file list after it")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # Count the flops of every chain from the netlists' connectivity
    blocks = {}
    files = [arguments.netlist]
    for path in files + ([arguments.block_netlist] if arguments.block_netlist else []):
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    if arguments.level == "hqs_top":
        if not arguments.block_netlist:
            fail("the top needs the slice netlist")
        slice_modules = read_netlist(arguments.block_netlist)
        if "hqs_slice" not in slice_modules:
            fail(f"{arguments.block_netlist} holds no module hqs_slice")
        slice_chains = trace_level(slice_modules["hqs_slice"], {}, 4)
        chains = {}
        for start, (end, flops, inversions, problem) in slice_chains.items():
            if end is None:
                fail(f"slice chain {start} {problem}")
            chains[start] = (end, flops, inversions)
        blocks["hqs_slice"] = {"module": slice_modules["hqs_slice"], "chains": chains}
        files.append(arguments.block_netlist)
    chain_count = 28 if arguments.level == "hqs_top" else 4
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.level}")
    expected = trace_level(modules[arguments.level], blocks, chain_count)
    problems = 0
    longest = 0
    for k in range(chain_count):
        end, flops, inversions, problem = expected[f"scan_in[{k}]"]
        if end != f"scan_out[{k}]":
            say(f"netlist chain {k}: " + (problem if end is None else f"reaches {end}, not scan_out[{k}]"))
        else:
            longest = max(longest, flops)
    say(f"traced {chain_count} chains in {time.time() - started:.0f} s, the longest {longest} flops")

    # Check every flop of the level is a scan flop on a chain
    level = modules[arguments.level]
    scan_flops = sum(1 for master, _ in level.cells.values() if SCAN_FLOP.match(master))
    plain = sum(1 for master, _ in level.cells.values() if PLAIN_FLOP.match(master))
    for master, _ in level.cells.values():
        if master in blocks:
            block = blocks[master]["module"]
            scan_flops += sum(1 for inner, _ in block.cells.values() if SCAN_FLOP.match(inner))
            plain += sum(1 for inner, _ in block.cells.values() if PLAIN_FLOP.match(inner))
    chained = sum(entry[1] for entry in expected.values() if entry[0] is not None)
    say(f"{scan_flops} scan flops in the netlist, {chained} on the chains, {plain} flops or latches without scan")
    if scan_flops != chained or plain:
        problems += 1

    # Simulate the shift from an unknown start
    models = cell_models(arguments.cells, arguments.work)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        if arguments.level == "hqs_top":
            handle.write("+define+HQS_SCAN_TOP\n")
        for path in [models] + sorted(glob.glob(os.path.join(arguments.macros, "fakeram*.sv"))) + files \
                + [arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")
    shift_cycles = (longest if longest else 6000) + 512
    command = shlex.split(arguments.simulator) + [file_list, f"+shift_cycles={shift_cycles}",
                                                   f"+seed={arguments.seed}"]
    log = os.path.join(arguments.work, "simulation.log")
    say(f"simulating {shift_cycles} shift cycles, log in {log}")
    measured = {}
    verdict = None
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"the simulator did not start: {error}")
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
            match = re.match(r"CHAIN (\d+) length (\d+) parity (\d)", line)
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            if line.startswith("CHAIN") and not match:
                print(line.rstrip(), flush=True)
            if line.strip() in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
                verdict = line.strip()
        status = process.wait()
        timer.cancel()
    if status < 0:
        fail(f"the simulation was stopped after {arguments.timeout} s")
    if verdict is None:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        fail(f"the simulation ended (status {status}) without a verdict")

    # Compare each chain with the netlist
    print(f"{'chain':>5} {'netlist flops':>13} {'inverters':>9} {'parity':>6} {'measured':>8} "
          f"{'parity':>6}  result")
    for k in range(chain_count):
        end, flops, inversions, problem = expected[f"scan_in[{k}]"]
        length, parity = measured.get(k, (None, None))
        ok = end == f"scan_out[{k}]" and length == flops and parity == inversions % 2
        problems += 0 if ok else 1
        print(f"{k:>5} {flops if end else '-':>13} {inversions - flops if end else '-':>9} "
              f"{inversions % 2 if end else '-':>6} {length if length is not None else '-':>8} "
              f"{parity if parity is not None else '-':>6}  {'ok' if ok else 'MISMATCH'}")
    say(f"{chain_count} chains, {problems} problems, {time.time() - started:.0f} s")
    if problems or verdict != "SCAN SHIFT PASS" or status != 0:
        print("SCAN CHECK FAIL", flush=True)
        sys.exit(1)
    print("SCAN CHECK PASS", flush=True)


if __name__ == "__main__":
    main()
