"""Write a copy of a LEF abstract with one pin moved one track along its edge.

Usage: moved_lef_pin.py INPUT.lef OUTPUT.lef PIN
Every RECT of PIN is shifted by 0.48 um in x (a pin on the north or south edge)
or by 0.42 um in y (on the east or west edge). Exits 1 if PIN has no RECT.
"""
import re
import sys

source, target, name = sys.argv[1:4]
lines = open(source).read().split('\n')
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ['PIN', name]:
        inside = True
    elif inside and words[:2] == ['END', name]:
        inside = False
    elif inside and words[:1] == ['RECT']:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        dx, dy = (0.48, 0.0) if x1 - x0 < y1 - y0 else (0.0, 0.42)
        lines[index] = re.sub(r'RECT.*;', f'RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;', line)
        moved += 1
if not moved:
    sys.exit(f'moved_lef_pin: no RECT of pin {name} in {source}')
open(target, 'w').write('\n'.join(lines))
print(f'moved_lef_pin: {moved} shapes of {name} moved in {target}')
