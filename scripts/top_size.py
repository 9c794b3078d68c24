import argparse
import bisect
import gzip
import math
import re
import sys
from collections import Counter, defaultdict

import numpy as np

sys.setrecursionlimit(100000)

# REPEATER MODEL
# A BUFx4 at SS drives 200 um of M4, or of the placement's wire estimate, to the next
# repeater within 256 ps, the Liberty limit of 320 ps less the 20% that the electrical repair
# keeps in hand after routing. Its pin load at that edge comes from its own tables below.
spacing_um = 200.0
repeater_cell = "BUFx4_ASAP7_75t_R"
slew_target_ps = 256.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--synth", required=True, help="synthesized netlist, whose instances are the logic")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--nets", type=int, default=8, help="worst nets listed for each class")
args = parser.parse_args()


def plain(name):
    return name.lstrip("\\").replace("\\", "")


# CELL VIEWS
sizes = {}
outputs = defaultdict(set)
pin_shapes = defaultdict(dict)
for path in args.lef:
    text = open(path).read()
    for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        sizes[macro] = (float(size.group(1)), float(size.group(2)))
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            if re.search(r"DIRECTION OUTPUT", pin_body):
                outputs[macro].add(pin)
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
            if rect:
                x0, y0, x1, y1 = map(float, rect.groups())
                pin_shapes[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)

pin_caps = {}
transition_tables = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)', text)]
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        for pin, attributes in re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^{}]*)', body):
            cap = re.search(r"\bcapacitance\s*:\s*([\d.]+)", attributes)
            if cap:
                pin_caps[(cell, pin)] = float(cap.group(1))
        if cell == repeater_cell:
            for kind in ("rise_transition", "fall_transition"):
                table = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);', body)
                transition_tables[kind] = (
                    [float(value) for value in table.group(1).split(",")],
                    [float(value) for value in table.group(2).split(",")],
                    [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))])
if len(transition_tables) != 2:
    sys.exit(f"FAIL top_size: no transition tables for {repeater_cell}")


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        high = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return high - 1, high, (value - axis[high - 1]) / (axis[high] - axis[high - 1])

    a0, a1, fa = bracket(slews, slew)
    b0, b1, fb = bracket(loads, load)
    return ((1 - fa) * ((1 - fb) * rows[a0][b0] + fb * rows[a0][b1])
            + fa * ((1 - fb) * rows[a1][b0] + fb * rows[a1][b1]))


# Load at which the repeater's own edge reaches the slew target, from an input edge of a
# third of that target.
low, high = 1.0, 1000.0
for _ in range(50):
    middle = (low + high) / 2
    worst = max(lookup(table, slew_target_ps / 3, middle) for table in transition_tables.values())
    low, high = (middle, high) if worst < slew_target_ps else (low, middle)
max_load_ff = low

# PLACED DESIGN
synthesized = set()
for master, name in re.findall(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", open(args.synth).read(), re.M):
    if master not in ("input", "output", "inout", "wire", "assign", "module"):
        synthesized.add(plain(name))

masters = {}
places = {}
ports = {}
nets = {}
section = None
statement = []
with open(args.def_file) as stream:
    for line in stream:
        head = line.split(None, 1)[0] if line.strip() else ""
        if head in ("COMPONENTS", "PINS", "NETS"):
            section = head
            continue
        if head == "END" and section:
            section = None
            continue
        if section is None:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(part.strip() for part in statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                masters[plain(name)] = master
                places[plain(name)] = (int(x) / 1000, int(y) / 1000, orient)
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) .*?\+ DIRECTION (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                name, direction, x, y = match.groups()
                ports[plain(name)] = (direction, int(x) / 1000, int(y) / 1000)
        elif section == "NETS":
            match = re.match(r"\s*- (\S+)(.*)", text, re.S)
            name, rest = plain(match.group(1)), match.group(2)
            if "+ USE POWER" in rest or "+ USE GROUND" in rest:
                continue
            connections, _, routing = rest.partition(" + ")
            pins = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            length = 0.0
            for points in re.findall(r"(?:ROUTED|NEW) M\d+ ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", routing):
                last = None
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last:
                        length += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
            nets[name] = (pins, length / 1000)


if not masters or not nets:
    sys.exit(f"FAIL top_size: {args.def_file} holds no placed cells or no nets")
if not synthesized:
    sys.exit(f"FAIL top_size: {args.synth} holds no cells")


def location(inst, pin):
    if inst == "PIN":
        return ports[pin][1:]
    x, y, orient = places[inst]
    width, height = sizes[masters[inst]]
    px, py = pin_shapes[masters[inst]].get(pin, (width / 2, height / 2))
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return x + px, y + py


# CELL ORIGINS
def origin(inst):
    master = masters[inst]
    if master == "fac_slice":
        return "slice"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    if inst in synthesized:
        return "logic"
    if inst.startswith("hold"):
        return "hold"
    if re.match(r"(clkbuf|clock_)", inst):
        return "clock"
    if not master.startswith("BUF"):
        return "restructured"
    if re.match(r"(input|output)\d+$", inst):
        return "port"
    return "repair"


origins = {inst: origin(inst) for inst in masters}
transparent = {"hold", "clock", "port", "repair"}
driver_of = {}
loads_of = {}
buffer_output = {}
for name, (pins, _) in nets.items():
    driver = None
    loads = []
    for inst, pin in pins:
        if inst == "PIN":
            is_driver = ports[pin][0] == "INPUT"
        else:
            is_driver = pin in outputs[masters[inst]]
        if is_driver:
            driver = (inst, pin)
        else:
            loads.append((inst, pin))
    driver_of[name] = driver
    loads_of[name] = loads
    if driver and driver[0] != "PIN" and origins[driver[0]] in transparent:
        buffer_output[driver[0]] = name

# OWNERS
# Flops keep the names of their modules, gates do not. A gate belongs to the class of the
# endpoints that its output reaches.
module_classes = [("u_bcast_", "broadcast"), ("u_merge.", "merge"), ("u_config.", "configuration"),
                  ("u_reset.", "reset")]
slice_pin_classes = [("bc_", "broadcast"), ("ex_ready", "merge"), ("scan_in", "scan chain"),
                     ("scan_en", "scan enable"), ("rst_n", "reset"), ("clk", "clock")]


def module_class(inst):
    return next((group for prefix, group in module_classes if inst.startswith(prefix)), "other logic")


owner_memo = {}


def endpoint_class(inst, pin):
    if inst == "PIN":
        if pin.startswith("exp_"):
            return "merge"
        return "scan chain" if pin.startswith("scan_out") else "other logic"
    if masters[inst] == "fac_slice":
        return next((group for prefix, group in slice_pin_classes if pin.startswith(prefix)), "other logic")
    if pin == "SI":
        return "scan chain"
    if origins[inst] in transparent:
        below = Counter(endpoint_class(*load) for load in leaves(buffer_output[inst])) if inst in buffer_output else None
        return below.most_common(1)[0][0] if below else "other logic"
    if re.match(r"(SDF|DFF|ICG)", masters[inst]) or "$_" in inst or not inst.startswith("_"):
        return module_class(inst)
    return gate_owner(inst)


def gate_owner(inst):
    if inst in owner_memo:
        return owner_memo[inst]
    owner_memo[inst] = "other logic"
    counts = Counter()
    for pin in sorted(outputs[masters[inst]]):
        for net in pin_net.get((inst, pin), []):
            for load in leaves(net):
                counts[endpoint_class(*load)] += 1
    if counts:
        owner_memo[inst] = counts.most_common(1)[0][0]
    return owner_memo[inst]


pin_net = defaultdict(list)
for name, (pins, _) in nets.items():
    for connection in pins:
        pin_net[connection].append(name)


def tree(net):
    """Nets, buffers and end loads of a net with every flow-added buffer behind it."""
    members, buffers, ends = [], [], []
    stack = [net]
    while stack:
        current = stack.pop()
        members.append(current)
        for inst, pin in loads_of[current]:
            if inst != "PIN" and origins[inst] in transparent and inst in buffer_output:
                buffers.append(inst)
                stack.append(buffer_output[inst])
            else:
                ends.append((inst, pin))
    return members, buffers, ends


leaf_memo = {}


def leaves(net):
    if net not in leaf_memo:
        leaf_memo[net] = tree(net)[2]
    return leaf_memo[net]


def driver_class(net, driver, ends):
    inst, pin = driver
    if inst == "PIN":
        return {"clk": "clock", "scan_en": "scan enable", "rst_n": "reset",
                "exp_ready": "merge"}.get(pin, "scan chain" if pin.startswith("scan_in") else "other logic")
    if masters[inst] == "fac_slice":
        if pin.startswith(("ex_valid", "ex_data")):
            return "merge"
        if pin == "ex_sweep_done":
            return "sweep done"
        return "scan chain" if pin.startswith("scan_out") else "other logic"
    if masters[inst].startswith("ICG"):
        return "clock"

    # Scan flops have only QN, so most registers drive their wires through an inverter. The
    # wire then belongs to the register ahead of it.
    if origins[inst] == "logic" and re.match(r"(INV|BUF)", masters[inst]):
        source = [name for name in pin_net.get((inst, "A"), []) if driver_of.get(name)]
        if source:
            ahead = trace_back(source[0])
            if ahead:
                return driver_class(source[0], ahead, [])
    own = module_class(inst) if not inst.startswith("_") else gate_owner(inst)
    if own != "other logic":
        return own
    counts = Counter(endpoint_class(*end) for end in ends)
    counts.pop("scan chain", None)
    counts.pop("other logic", None)
    return counts.most_common(1)[0][0] if counts else "other logic"


def trace_back(net):
    """The driver of a net ahead of every flow-added buffer."""
    driver = driver_of[net]
    while driver and driver[0] != "PIN" and origins[driver[0]] in transparent:
        source = [name for name in pin_net.get((driver[0], "A"), []) if driver_of.get(name)]
        if not source:
            return None
        driver = driver_of[source[0]]
    return driver


def steiner(points):
    """Rectilinear minimum spanning tree over the points, an upper estimate of the Steiner length."""
    if len(points) < 2:
        return 0.0
    xy = np.array(points)
    inside = np.zeros(len(xy), bool)
    inside[0] = True
    distance = np.abs(xy - xy[0]).sum(axis=1)
    total = 0.0
    for _ in range(len(xy) - 1):
        distance[inside] = np.inf
        nearest = int(np.argmin(distance))
        total += distance[nearest]
        inside[nearest] = True
        distance = np.minimum(distance, np.abs(xy - xy[nearest]).sum(axis=1))
    return total


def load_cap(inst, pin):
    if inst == "PIN":
        return 4.0
    return pin_caps.get((masters[inst], pin), 0.6)


# ATTRIBUTION
# Every flow-added buffer is traced back to the logic, port or slice pin that drove its net in
# synthesis. The root net's class holds it, except a buffer whose loads are all scan inputs.
classes = ["broadcast", "merge", "configuration", "scan enable", "reset", "scan chain", "sweep done",
           "other logic"]
table = {group: Counter() for group in classes}
worst = defaultdict(list)
for net, driver in driver_of.items():
    if driver is None or (driver[0] != "PIN" and origins[driver[0]] in transparent):
        continue
    if driver[0] == "PIN" and driver[1] == "clk" or driver[0] != "PIN" and masters[driver[0]].startswith("ICG"):
        continue
    members, buffers, ends = tree(net)
    if not ends:
        continue
    group = driver_class(net, driver, ends)
    start = location(*driver)
    scan_ends = [end for end in ends if endpoint_class(*end) == "scan chain"]
    other_ends = [end for end in ends if end not in scan_ends] if group != "scan chain" else []
    if group == "scan chain":
        scan_ends = ends
    parts = [(group, other_ends), ("scan chain", scan_ends)] if group != "scan chain" else [("scan chain", ends)]
    needs = {}
    for part, part_ends in parts:
        if not part_ends:
            continue
        length = steiner([start] + [location(*end) for end in part_ends])
        need = math.floor(length / spacing_um)
        need += max(0, math.ceil(sum(load_cap(*end) for end in part_ends) / max_load_ff) - 1)
        table[part]["nets"] += 1
        table[part]["length"] += length
        table[part]["need"] += need
        needs[part] = (need, length)
    table[group]["routed"] += sum(nets[member][1] for member in members)
    present = Counter()
    for inst in buffers:
        below = leaves(buffer_output[inst])
        part = "scan chain" if below and all(endpoint_class(*end) == "scan chain" for end in below) else group
        present[(part, origins[inst])] += 1
    for (part, kind), count in present.items():
        table[part][kind] += count
    for part, (need, length) in needs.items():
        repeaters = present[(part, "repair")]
        worst[part].append((repeaters - need, net, "/".join(driver), repeaters, need, length, start))

# Clock tree, restructured gates and the logic itself, counted by origin.
origin_counts = Counter(origins.values())

# REPORT
print(f"repeater {repeater_cell} at SS: spacing {spacing_um:.0f} um, {max_load_ff:.1f} fF at {slew_target_ps:.0f} ps")
print()
print(f"{'class':<15} {'nets':>6} {'steiner um':>11} {'routed um':>10} {'repeaters':>10} {'derived':>8} {'ratio':>6} {'hold':>6} {'ports':>6}")
total_present = total_need = 0
for group in classes:
    row = table[group]
    ratio = row["repair"] / row["need"] if row["need"] else float("inf") if row["repair"] else 1.0
    print(f"{group:<15} {row['nets']:>6,} {row['length']:>11,.0f} {row['routed']:>10,.0f} {row['repair']:>10,} "
          f"{row['need']:>8,} {ratio:>6.1f} {row['hold']:>6,} {row['port']:>6,}")
    total_present += row["repair"]
    total_need += row["need"]
print(f"{'all':<15} {'':>6} {'':>11} {'':>10} {total_present:>10,} {total_need:>8,}")
print()
for kind in ("logic", "restructured", "repair", "hold", "clock", "port"):
    print(f"cells {kind:<13} {origin_counts[kind]:>7,}")
print(f"cells {'top':<13} {sum(origin_counts[kind] for kind in ('logic', 'restructured', 'repair', 'hold', 'clock', 'port')):>7,}")
print(f"flops {sum(1 for inst, master in masters.items() if origins[inst] == 'logic' and master.startswith(('SDF', 'DFF'))):>13,}")
print()
for group in classes:
    rows = sorted(worst[group], reverse=True)[:args.nets]
    if not rows or rows[0][0] <= 0:
        continue
    print(f"{group}: nets with most repeaters over their need")
    for excess, net, driver, repeaters, need, length, start in rows:
        print(f"  {net:<40} from {driver:<45} at ({start[0]:6.1f}, {start[1]:5.1f}) {length:7.0f} um "
              f"repeaters {repeaters:>3} need {need:>2}")
