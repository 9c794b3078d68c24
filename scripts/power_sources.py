import re
import sys

# SUPPLY POINTS
# The bumps stand in 40 columns and 4 rows over the die, each at the centre of its cell of
# the array, VDD where row and column add up to an even number and VSS where odd. Each bump
# is a 16 um pad on M9, and it feeds its net at five points along each of the net's M9 straps
# under it, which together cover the pad's length.
# Prints the [power] sources of the sign-off configuration from the routed DEF.
columns, rows, pad = 40, 4, 16.0
along = (-6.4, -3.2, 0.0, 3.2, 6.4)

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
width, height = (int(value) / units for value in die.groups())

straps = {"VDD": [], "VSS": []}
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
net = None
for line in special.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    shape = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if shape and net in straps:
        strap_width, x0, y0, x1, y1 = (int(value) for value in shape.groups())
        if x0 == x1:
            straps[net].append(x0 / units)

sources = {"VDD": [], "VSS": []}
for row in range(rows):
    for column in range(columns):
        x = (column + 0.5) * width / columns
        y = (row + 0.5) * height / rows
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        under = [strap for strap in straps[net] if abs(strap - x) <= pad / 2]
        if not under:
            sys.exit(f"bump at {x:.3f} {y:.3f} has no {net} strap under it")
        for strap in under:
            sources[net].extend((strap, y + offset) for offset in along)

print(f"# Supply points of the top, written by scripts/power_sources.py from {sys.argv[1]}: bump pads on M9 as the plan places them.")
print("[power]")
print("# Each slice draws 11 mW of logic (its own run) and 24 mW of memory (the specification's figures).")
print("macro_mw.fac_slice = 35.0")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for x, y in sources[net]:
        print(f'    ["M9", {x:.3f}, {y:.3f}],')
    print("]")
