#!/usr/bin/env python3
"""Compare the regular nets of two routed DEF files of one design.

Usage: net_diff.py BEFORE.def AFTER.def CHANGES.txt REPORT.txt

Each net of either file falls in one class: added (only AFTER has it),
removed (only BEFORE has it), reconnected (its pins differ) or rewired
(same pins, different wires).  CHANGES.txt is the ECO stage's report; its
'rerouted' lines are set against the nets whose wires changed, so that the
report names the nets that the router changed beyond the stage's list and
the listed nets that ended with their old wires.

A NETS section that is missing, whose declared count differs from the
statements read, or that holds a line outside a net statement, stops the
script with exit status 1: the comparison is then not made.
"""
import sys


class DefError(Exception):
    pass


def read_nets(path):
    """Net name -> (set of pins, wiring text) of the NETS section."""
    nets = {}
    declared = None
    inside = False
    current = None
    words = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("NETS "):
                    parts = text.split()
                    if len(parts) != 3 or parts[2] != ";" or not parts[1].isdigit():
                        raise DefError(f"{path}:{number}: unparsed NETS line: {text}")
                    declared = int(parts[1])
                    inside = True
                continue
            if text == "END NETS":
                if current is not None:
                    raise DefError(f"{path}:{number}: net {current} has no closing ';'")
                ended = True
                break
            if not text:
                continue
            if current is None:
                if not text.startswith("- "):
                    raise DefError(f"{path}:{number}: line outside a net statement: {text}")
                current = text.split()[1]
                words = text.split()[2:]
            else:
                words.extend(text.split())
            if words and words[-1] == ";":
                nets[current] = split_net(words[:-1], path, current)
                current = None
    if declared is None:
        raise DefError(f"{path}: no NETS section")
    if not ended:
        raise DefError(f"{path}: NETS section has no END NETS")
    if declared != len(nets):
        raise DefError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def split_net(words, path, name):
    """Pins before the first '+', the rest as the net's wiring."""
    pins = set()
    index = 0
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{path}: net {name}: unparsed connection at '{' '.join(words[index:index + 4])}'")
        pins.add((words[index + 1], words[index + 2]))
        index += 4
    return pins, " ".join(words[index:])


def read_changes(path):
    """Nets listed as rerouted, and cells listed as changed in place."""
    listed = set()
    cells = set()
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) >= 2 and parts[0] == "rerouted":
                listed.add(parts[1])
            elif len(parts) >= 2 and parts[0] in ("added", "resized", "moved", "rewired"):
                cells.add(parts[1])
    return listed, cells


def read_units_and_origins(path, cells):
    """DEF database units a micron, and the origins of the named cells."""
    units = None
    origins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.startswith("- ") and text.split()[1] in cells:
                words = text.split()
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        origins[words[1]] = (int(words[at + 2]), int(words[at + 3]))
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    missing = sorted(cells - set(origins))
    if missing:
        raise DefError(f"{path}: no placed origin for changed cell {missing[0]}")
    return units, origins


def wire_points(wiring):
    """Absolute wire points of a net's wiring; '*' repeats the last value."""
    points = []
    words = wiring.split()
    last = None
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            x_word, y_word = words[index + 1], words[index + 2]
            if not (x_word == "*" or x_word.lstrip("-").isdigit()):
                continue
            if last is None and "*" in (x_word, y_word):
                continue
            x = last[0] if x_word == "*" else int(x_word)
            y = last[1] if y_word == "*" else int(y_word)
            last = (x, y)
            points.append(last)
        elif word in ("NEW", "ROUTED", "FIXED", "COVER"):
            last = None
    return points


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    before_path, after_path, changes_path, report_path = argv[1:]
    try:
        before = read_nets(before_path)
        after = read_nets(after_path)
    except (DefError, OSError) as error:
        print(f"net_diff: FAIL, {error}")
        return 1
    listed, cells = read_changes(changes_path)
    if not listed:
        print(f"net_diff: FAIL, {changes_path} lists no rerouted net")
        return 1
    try:
        units, origins = read_units_and_origins(after_path, cells)
    except (DefError, OSError) as error:
        print(f"net_diff: FAIL, {error}")
        return 1
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    reconnected = []
    rewired = []
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            reconnected.append(name)
        elif before[name][1] != after[name][1]:
            rewired.append(name)
    changed = set(added) | set(reconnected) | set(rewired)
    beyond = sorted(changed - listed)
    unchanged = sorted(listed - changed)
    touched = list(origins.values())
    for name in listed:
        if name in after:
            touched.extend(wire_points(after[name][1]))
    distance = {}
    for name in beyond:
        points = wire_points(after[name][1])
        if not points or not touched:
            distance[name] = None
            continue
        distance[name] = min(abs(x - a) + abs(y - b) for (x, y) in points for (a, b) in touched) / units
    measured = [value for value in distance.values() if value is not None]
    summary = [
        f"nets before {len(before)}, after {len(after)}",
        f"added {len(added)}, removed {len(removed)}, reconnected {len(reconnected)}, rewired {len(rewired)}",
        f"wires changed on {len(changed)} nets; the stage lists {len(listed)} as rerouted",
        f"changed beyond the stage's list {len(beyond)}; listed but with their old wires {len(unchanged)}",
        f"nets beyond the list without wire points {len(beyond) - len(measured)}; farthest from the touched "
        f"nets and changed cells {max(measured):.3f} um" if measured else
        f"nets beyond the list without wire points {len(beyond) - len(measured)}",
    ]
    with open(report_path, "w") as report:
        report.write("# net_diff.py: nets of the ECO'd slice against its start\n")
        for line in summary:
            report.write(f"# {line}\n")
        for kind, names in (("added", added), ("removed", removed), ("reconnected", reconnected),
                            ("rewired", rewired), ("listed-unchanged", unchanged)):
            for name in names:
                report.write(f"{kind} {name}\n")
        for name in beyond:
            value = "none" if distance[name] is None else f"{distance[name]:.3f}"
            report.write(f"beyond-list {name} {value}\n")
    for line in summary:
        print(f"net_diff: {line}")
    print(f"net_diff: wrote {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
