import argparse
import re
import sys

# PLAN AND LIMITS
# The top is held to the size that the plan derives from its parts, and the slice and the
# whole block to the specification's sizes, each within 10%. SLVT and hold buffers are shares
# of the whole block, and of each level as well.
planned = {"fac_slice": 26000, "all": 223000}
size_tolerance = 0.10
slvt_limit = 0.28
hold_limit = 0.10
slices = 8

parser = argparse.ArgumentParser()
parser.add_argument("top_netlist")
parser.add_argument("slice_netlist")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--plan", default="doc/plan.rst")
args = parser.parse_args()


def planned_top(plan):
    try:
        text = open(plan).read()
    except OSError as error:
        return None, f"{plan} cannot be read ({error.strerror})"
    figures = re.findall(r"^:Top planned cells:[ \t]*(.*?)[ \t]*$", text, re.M)
    if len(figures) != 1:
        return None, f"{plan} has {len(figures)} ':Top planned cells:' fields, one expected"
    if not re.fullmatch(r"\d{1,3}(,\d{3})*", figures[0]):
        return None, f"{plan} gives the top's planned cells as '{figures[0]}', not a whole number"
    return int(figures[0].replace(",", "")), None


def cell_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[master] = float(width) * float(height)
    return sizes


def instances(netlist, module):
    text = open(netlist).read()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL cells: module {module} not found in {netlist}")
    return re.findall(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", body.group(0), re.M)


def tally(cells, sizes, skip):
    count = slvt = 0
    area = hold_area = 0.0
    for master, name in cells:
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if any(re.match(pattern, master) for pattern in skip):
            continue
        if master not in sizes:
            sys.exit(f"FAIL cells: no size for {master}")
        count += 1
        area += sizes[master]
        if master.endswith("_SL"):
            slvt += 1
        if name.lstrip("\\").startswith("hold"):
            hold_area += sizes[master]
    return {"cells": count, "slvt": slvt, "area": area, "hold_area": hold_area}


sizes = cell_sizes(args.lef_files)
levels = {
    "fac": tally(instances(args.top_netlist, "fac"), sizes, [r"fac_slice$"]),
    "fac_slice": tally(instances(args.slice_netlist, "fac_slice"), sizes, [r"fakeram", r"fakeregfile"]),
}

# A plan without a readable figure fails the top's size, and the other checks still run.
planned["fac"], plan_fault = planned_top(args.plan)
levels["all"] = {key: levels["fac"][key] + slices * levels["fac_slice"][key] for key in levels["fac"]}

# TABLE
print(f"{'level':<10} {'cells':>8} {'planned':>8} {'SLVT':>7} {'area um2':>10} {'hold buffers':>13}")
for level, figures in levels.items():
    plan = f"{planned[level]:,}" if planned[level] else "none"
    print(f"{level:<10} {figures['cells']:>8,} {plan:>8} "
          f"{100 * figures['slvt'] / figures['cells']:>6.1f}% {figures['area']:>10.1f} "
          f"{100 * figures['hold_area'] / figures['area']:>12.2f}%")

# VERDICTS
failed = False
for level, figures in levels.items():
    if planned[level] is None:
        print(f"FAIL cells/{level}: {figures['cells']:,} against no planned size, since {plan_fault}")
        failed = True
        continue
    share = figures["cells"] / planned[level] - 1
    verdict = abs(share) <= size_tolerance
    print(f"{'PASS' if verdict else 'FAIL'} cells/{level}: {figures['cells']:,} against {planned[level]:,} planned ({100 * share:+.1f}%, within {100 * size_tolerance:.0f}%)")
    failed |= not verdict
for level, figures in levels.items():
    share = figures["slvt"] / figures["cells"]
    verdict = share <= slvt_limit
    print(f"{'PASS' if verdict else 'FAIL'} slvt/{level}: {100 * share:.1f}% of cells (at most {100 * slvt_limit:.0f}%)")
    failed |= not verdict
for level, figures in levels.items():
    share = figures["hold_area"] / figures["area"]
    verdict = share < hold_limit
    print(f"{'PASS' if verdict else 'FAIL'} hold_buffers/{level}: {100 * share:.2f}% of cell area (under {100 * hold_limit:.0f}%)")
    failed |= not verdict
sys.exit(1 if failed else 0)
