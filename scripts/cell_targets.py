import re
import sys

# PLAN AND LIMITS
# Planned sizes are the specification's, met within 10%. SLVT and hold buffers are shares of
# the whole block, and of each level as well.
planned = {"fac": 15000, "fac_slice": 26000, "all": 223000}
size_tolerance = 0.10
slvt_limit = 0.28
hold_limit = 0.10
slices = 8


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


top_netlist, slice_netlist, *lef_files = sys.argv[1:]
sizes = cell_sizes(lef_files)
levels = {
    "fac": tally(instances(top_netlist, "fac"), sizes, [r"fac_slice$"]),
    "fac_slice": tally(instances(slice_netlist, "fac_slice"), sizes, [r"fakeram", r"fakeregfile"]),
}
levels["all"] = {key: levels["fac"][key] + slices * levels["fac_slice"][key] for key in levels["fac"]}

# TABLE
print(f"{'level':<10} {'cells':>8} {'planned':>8} {'SLVT':>7} {'area um2':>10} {'hold buffers':>13}")
for level, figures in levels.items():
    print(f"{level:<10} {figures['cells']:>8,} {planned[level]:>8,} "
          f"{100 * figures['slvt'] / figures['cells']:>6.1f}% {figures['area']:>10.1f} "
          f"{100 * figures['hold_area'] / figures['area']:>12.2f}%")

# VERDICTS
failed = False
for level, figures in levels.items():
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
