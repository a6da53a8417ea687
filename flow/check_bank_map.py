# Bank map check against the routed netlists

# Usage: python3 flow/check_bank_map.py --map doc/bank_map.rst --views build/views --rtl rtl
import argparse
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--rtl", required=True)
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"check_bank_map: FAIL, {message}")
    failures.append(message)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"check_bank_map: FAIL, missing or empty {path}")
        sys.exit(1)
    with open(path) as handle:
        return handle.read()


def number(text):
    return int(text.replace(",", ""))


# Split the map into its list-tables, each as rows of cells, with the
# heading of the section that holds it and the table's own title
def list_tables(text):
    tables = []
    heading = ""
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"([=~-])\1{2,}", lines[index + 1].strip()) and line.strip():
            heading = line.strip()
        match = re.match(r"\.\. list-table::\s*(.*)", line)
        if not match:
            index += 1
            continue
        title = match.group(1).strip()
        rows = []
        index += 1
        while index < len(lines) and (lines[index].startswith(" ") or not lines[index].strip()):
            row = re.match(r"\s+\* - ?(.*)", lines[index])
            cell = re.match(r"\s+- ?(.*)", lines[index])
            if row:
                rows.append([row.group(1)])
            elif cell and rows:
                rows[-1].append(cell.group(1))
            elif rows and lines[index].strip() and not lines[index].strip().startswith(":"):
                rows[-1][-1] += " " + lines[index].strip()
            index += 1
        tables.append({"heading": heading, "title": title, "rows": rows})
    return tables


# Find a netlist's instances by master, with each instance's pin widths
def netlist_instances(text, masters):
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(masters) + r")\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        widths = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                widths[pin] = len([part for part in net[1:-1].split(",") if part.strip()])
            else:
                bus = re.search(r"\[(\d+):(\d+)\]$", net)
                widths[pin] = abs(int(bus.group(1)) - int(bus.group(2))) + 1 if bus else 1
        found[match.group(2)] = {"master": match.group(1), "widths": widths}
    return found


bank_map = read(arguments.map)
tables = list_tables(bank_map)
print(f"check_bank_map: {arguments.map} has {len(tables)} tables")

# Take the subscribers of a slice from the RTL's size package, unless the top
# overrides it
size_rtl = read(os.path.join(arguments.rtl, "hqs_size_pkg.sv"))
top_rtl = read(os.path.join(arguments.rtl, "hqs_top.sv"))
size = re.search(r"localparam\s+int\s+SUBSCRIBERS\s*=\s*(\d+)", size_rtl)
if not size:
    print("check_bank_map: FAIL, no SUBSCRIBERS in the size package")
    sys.exit(1)
subscribers = int(size.group(1))
override = re.search(r"hqs_slice\s*#\s*\(\s*\.SUBSCRIBERS\s*\(\s*(\w+)\s*\)", top_rtl)
if override:
    value = override.group(1)
    if not value.isdigit():
        value = re.search(r"parameter\s+int\s+" + value + r"\s*=\s*(\d+)", top_rtl).group(1)
    subscribers = int(value)
print(f"check_bank_map: the RTL builds each slice with SUBSCRIBERS = {subscribers}")
built = re.search(r"built\s+with\s+\*S\*\s+=\s+(\d+)", bank_map)
if not built or int(built.group(1)) != subscribers:
    fail(f"the map is not for S = {subscribers} (it gives {built.group(1) if built else 'no S'})")

# Collect the macro instances that the map names, with the master of each
# from its table column or from the text beside it
masters_named = {}


def name_master(instance, master, where):
    if instance in masters_named and masters_named[instance] != master:
        fail(f"{instance} is {masters_named[instance]} and {master} in the map ({where})")
    masters_named[instance] = master


for table in tables:
    header = table["rows"][0] if table["rows"] else []
    for column, title in enumerate(header):
        master = re.search(r"``(fakeram\w+)``", title)
        if not master:
            continue
        for row in table["rows"][1:]:
            if column < len(row):
                for instance in re.findall(r"``(u_[\w.]+\.u_macro)``", row[column]):
                    name_master(instance, master.group(1), f"table {table['heading']}")
for instance, master in re.findall(r"``(u_[\w.]+\.u_macro)``\s*\(``(fakeram\w+)``\)", bank_map):
    name_master(instance, master, "text")
mentioned = set(re.findall(r"``(?:u_slice_\d+/)?(u_[\w.]+\.u_macro)``", bank_map))
for instance in sorted(mentioned - set(masters_named)):
    fail(f"the map names {instance} without its master")

# Hold the named instances to the slice's routed netlist
slice_netlist = read(os.path.join(arguments.views, "hqs_slice", "hqs_slice.v"))
release = sorted(set(re.findall(r"\b(fakeram\w*_\d+x\d+)\b", slice_netlist)))
macros = netlist_instances(slice_netlist, release)
print(f"check_bank_map: hqs_slice.v holds {len(macros)} macros of {', '.join(release)}")
for instance in sorted(masters_named):
    if instance not in macros:
        fail(f"{instance} is not in the slice's netlist")
    elif macros[instance]["master"] != masters_named[instance]:
        fail(f"{instance} is {macros[instance]['master']} in the netlist and {masters_named[instance]} in the map")
    else:
        print(f"check_bank_map: {instance} {masters_named[instance]} found")
for instance in sorted(set(macros) - set(masters_named)):
    fail(f"the netlist's {instance} ({macros[instance]['master']}) is not in the map")
count = re.search(r"At \*S\* = (\d+) a slice holds (\d+) macros", bank_map)
if not count or int(count.group(1)) != subscribers or int(count.group(2)) != len(macros):
    fail(f"the map gives {count.group(2) if count else 'no'} macros a slice at S = {count.group(1) if count else '?'}, "
         f"and the netlist {len(macros)} at S = {subscribers}")

# Take the words and width of each macro from its pins in the netlist
shape = {}
for instance, macro in macros.items():
    address = macro["widths"].get("addr_in")
    data = macro["widths"].get("rd_out")
    if not address or not data:
        fail(f"{instance} has no address or read data pins in the netlist")
        continue
    shape[instance] = (2 ** address, data)
    words, width = map(int, re.search(r"_(\d+)x(\d+)$", macro["master"]).groups())
    if (words, width) != shape[instance]:
        fail(f"{instance} connects {2 ** address} words of {data} bits, not the {words} x {width} of {macro['master']}")


def shape_of(prefix):
    shapes = {shape[name] for name in shape if name.startswith(prefix)}
    if len(shapes) != 1:
        fail(f"the macros {prefix}* have {len(shapes)} shapes")
        return (0, 0)
    return shapes.pop()


# Check the node numbering for every size that the map lists
words_state = shape_of("u_node_state.u_low_")[0]
words_link = shape_of("u_wheel.u_link_")[0]
words_child = shape_of("u_decision.u_child_")[0]
words_slot = shape_of("u_wheel.u_slot_")[0]


def expected_numbering(size):
    lines = 32 * math.ceil(size / 32)
    node_bits = math.ceil(math.log2(3 * size))
    return {
        "sessions, nodes": f"{2 * size:,}, {3 * size:,}",
        "subscribers a group": f"{math.ceil(size / 16)}",
        "node index, wheel entry": f"{node_bits}, {node_bits + 2} bits",
        "wheel entries in use": f"{12 * size:,}",
        "words used in each node-state bank and child list": f"{lines // 2:,}",
    }


numbering = [table for table in tables if table["heading"] == "Node numbering" and table["rows"]]
if not numbering:
    fail("the map has no node numbering table")
else:
    header = numbering[0]["rows"][0]
    sizes = [int(re.sub(r"\D", "", cell)) for cell in header[1:]]
    if subscribers not in sizes:
        fail(f"the node numbering gives no column for S = {subscribers}")
    for row in numbering[0]["rows"][1:]:
        item = re.sub(r"\s*\(.*\)$", "", row[0].strip())
        for size, value in zip(sizes, row[1:]):
            want = expected_numbering(size).get(item)
            if want is None:
                fail(f"the node numbering's item {item!r} is not known to this check")
                break
            if value.strip() != want:
                fail(f"the map gives {item} as {value.strip()!r} at S = {size}, the rule gives {want!r}")
            else:
                print(f"check_bank_map: S = {size}, {item}: {want}")

# Check the built size's words against the macros of the netlist
half = 32 * math.ceil(subscribers / 32) // 2
if half > min(words_state, words_child):
    fail(f"{half} words of a node-state bank or child list exceed one macro of {min(words_state, words_child)} words")
link_depth = len([name for name in shape if name.startswith("u_wheel.") and "u_link" in name]) // 6
if 4 * half > link_depth * words_link:
    fail(f"the {4 * half} link words of a bank exceed {link_depth} x {words_link} words")
else:
    print(f"check_bank_map: {4 * half} link words a bank fit {link_depth} x {words_link} words")
slots = re.search(r"([\d,]+) slot words in (\w+) macros", bank_map)
slot_macros = len([name for name in shape if name.startswith("u_wheel.u_slot_")])
if not slots or number(slots.group(1)) > slot_macros * words_slot:
    fail(f"the slot words do not fit {slot_macros} macros of {words_slot} words")
else:
    print(f"check_bank_map: {number(slots.group(1))} slot words in {slot_macros} macros of {words_slot} words")

# Check each word's fields against the width of the macros that hold it
word_macros = {
    "Low word": "u_node_state.u_low_",
    "High word of a subscriber (banks 0 and 1)": "u_node_state.u_high_",
    "High word of a session (banks 2 to 5)": "u_node_state.u_high_",
    "Link word": "u_wheel.u_link_",
    "Slot word": "u_wheel.u_slot_",
}
for table in tables:
    name = table["title"] or table["heading"]
    if name not in word_macros or not table["rows"] or table["rows"][0][0].strip() != "Bits":
        continue
    top_bit = max(int(row[0].strip("[] ").split(":")[0]) for row in table["rows"][1:])
    width = shape_of(word_macros[name])[1]
    if top_bit + 1 != width:
        fail(f"the {name} ends at bit {top_bit}, the macros {word_macros[name]}* are {width} bits wide")
    else:
        print(f"check_bank_map: {name} fills bits 0 to {top_bit} of {width}")

# Find the slice instances in the top's routed netlist
top_netlist = read(os.path.join(arguments.views, "hqs_top", "hqs_top.v"))
slices = netlist_instances(top_netlist, ["hqs_slice"])
span = re.search(r"``u_slice_(\d+)`` to ``u_slice_(\d+)``", bank_map)
named = {f"u_slice_{index}" for index in range(int(span.group(1)), int(span.group(2)) + 1)} if span else set()
named |= set(re.findall(r"``(u_slice_\d+)/", bank_map))
if named != set(slices):
    fail(f"the map names slices {sorted(named)} and the top's netlist holds {sorted(slices)}")
else:
    print(f"check_bank_map: hqs_top.v holds {', '.join(sorted(slices))} as hqs_slice")

if failures:
    print(f"check_bank_map: FAIL, {len(failures)} faults")
    sys.exit(1)
print(f"check_bank_map: PASS, {len(masters_named)} macros and {len(slices)} slices as the map gives them")
