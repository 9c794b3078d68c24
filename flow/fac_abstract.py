import re
import sys

# SLICE ABSTRACT FOR THE TOP
# The slice's abstract draws its obstructions to the top of the clock pin, 0.25 um above the
# outline, and so covers the north edge pins, which end at the outline. The top's router then
# cannot reach them without a spacing fault on M5 to M7. Nothing of the slice but the clock pin
# lies outside its outline, so the copy clips every obstruction to the outline.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())

start = text.index("\n  OBS")
end = text.index("\n  END", start)

def clip(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    x0, x1 = max(0.0, x0), min(width, x1)
    y0, y1 = max(0.0, y0), min(height, y1)
    return f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"

obstructions = re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", clip, text[start:end])
open(target, "w").write(text[:start] + obstructions + text[end:])
