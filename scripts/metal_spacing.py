import argparse
import os
import sys

import klayout.db as db

# Each routing layer's smallest spacing in the kit's rules, whatever the edges' lengths: the rules for short
# edges and line ends ask for more (25 to 31 nm on M1 to M3), so no gap below these figures is ever legal.
LAYERS = {
    "M1": (19, 0, 18),
    "M2": (20, 0, 18),
    "M3": (30, 0, 18),
    "M4": (40, 0, 24),
    "M5": (50, 0, 24),
    "M6": (60, 0, 32),
    "M7": (70, 0, 32),
}
LISTED = 50

parser = argparse.ArgumentParser(description="gaps below each metal layer's smallest spacing, over a whole GDS")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", nargs="+", required=True, choices=sorted(LAYERS))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", required=True)
args = parser.parse_args()

if not os.path.isfile(args.gds):
    sys.exit(f"no GDS {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")

store = db.DeepShapeStore()
store.threads = args.threads
lines = [f"gaps below the smallest spacing, whole of {args.top} in {args.gds}", ""]
failed = False
for name in args.layers:
    layer, datatype, space_nm = LAYERS[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        lines.append(f"{name}: no layer {layer}/{datatype} in the GDS")
        failed = True
        continue
    shapes = db.Region(top.begin_shapes_rec(index), store)
    if shapes.is_empty():
        lines.append(f"{name}: no shapes")
        failed = True
        continue

    # every edge takes part, short ones too, and corners are measured across
    pairs = shapes.space_check(round(space_nm / 1000 / layout.dbu), False, db.Metrics.Euclidian)
    # a corner gives two edge pairs about one place, so a place is counted once, at its smallest gap
    places = {}
    for pair in pairs.each():
        centre = pair.bbox().center()
        places[(centre.x, centre.y)] = min(pair.distance(), places.get((centre.x, centre.y), pair.distance()))
    found = sorted(places.items())
    lines.append(f"{name}: {len(found)} gaps below {space_nm} nm")
    for (x, y), distance in found[:LISTED]:
        lines.append(f"  {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um: {distance * layout.dbu * 1000:.1f} nm")
    if len(found) > LISTED:
        lines.append(f"  and {len(found) - LISTED} more")
    if found:
        failed = True

lines.append("")
lines.append("FAIL" if failed else "PASS")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
