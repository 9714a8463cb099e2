"""Which of sign-off's DRC windows hold wires of the changed nets.

usage: klayout -b -r eco/drc_windows.py -rd windows=SIGNOFF_DRC_DIR -rd def=REV.def -rd nets=NETS.txt
"""

import glob
import os
import re
import sys

import pya


VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}


def fail(text):
    print("drc_windows: " + text)
    sys.exit(1)


for name in ("windows", "def", "nets"):
    if name not in globals():
        fail(f"no -rd {name}=...")
for path in (globals()["def"], nets):
    if not os.path.isfile(path):
        fail("no such file: " + path)

# changed nets, without the island ties and the clock
with open(nets) as stream:
    changed = {line.strip() for line in stream if line.strip()}
changed = {name for name in changed if not name.endswith("_low") and not name.startswith("clknet_")}
if not changed:
    fail("no changed nets in " + nets)

# bounding box of each routed segment of those nets, in um
segments = {}
with open(globals()["def"]) as stream:
    inside = False
    current = None
    for line in stream:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            continue
        if current not in changed:
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", line.replace("*", "0"))]
        for x, y in points:
            segments.setdefault(current, []).append((x / 1000, y / 1000))
missing = sorted(changed - set(segments))
if missing:
    fail(f"{len(missing)} changed nets have no routing in the DEF: {', '.join(missing[:5])}")

# windows
paths = sorted(glob.glob(os.path.join(windows, "window*.gds")), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[-1]))
if not paths:
    fail("no window*.gds in " + windows)
held = []
for path in paths:
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail("no top cell in " + path)
    # Shapes that cross a window's edge are kept whole, so the window is
    # taken as the extent of its vias (V1 to V6), which are small.
    box = pya.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in VIA_LAYERS:
            continue
        region = pya.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        fail("no vias in " + path)
    nets_in = sorted(name for name, points in segments.items()
                     if any(box.left <= x <= box.right and box.bottom <= y <= box.top for x, y in points))
    if nets_in:
        held.append((os.path.basename(path), box, nets_in))
print(f"drc_windows: {len(paths)} windows, {len(segments)} changed nets with routing")
for name, box, nets_in in held:
    print(f"drc_windows: {name} ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um holds "
          f"{len(nets_in)} changed nets: {', '.join(nets_in[:8])}{' ...' if len(nets_in) > 8 else ''}")
if not held:
    print("drc_windows: no window holds a wire of a changed net")
