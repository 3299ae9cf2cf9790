"""Hold buffers' share of a level's standard-cell area.

Usage: openroad -python -exit scripts/hold_buffer_share.py DATABASE [--base DATABASE] [--out FILE]

A hold buffer is an instance that hold repair inserted, which the flow and the ECO name hold*. The
standard-cell area is that of every instance but macros, hardened blocks and fillers. With --base (the A0
database of the same level) the buffers that the base does not hold are reported as the ECO's own.
"""

import argparse
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"no block in {path}")
    return chip.getBlock()


def hold_buffers(block):
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    buffers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        cells += area
        if inst.getName().startswith("hold"):
            buffers[inst.getName()] = area
    return cells, buffers


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--base")
parser.add_argument("--out")
args = parser.parse_args()

cell_area, buffers = hold_buffers(load(args.database))
if cell_area <= 0:
    sys.exit("no standard cells")
lines = [
    f"cell_area_um2 {cell_area:.1f}",
    f"hold_buffers {len(buffers)}",
    f"hold_buffer_area_um2 {sum(buffers.values()):.1f}",
    f"hold_buffer_share_pct {100.0 * sum(buffers.values()) / cell_area:.2f}",
]
if args.base:
    _, base_buffers = hold_buffers(load(args.base))
    own = {name: area for name, area in buffers.items() if name not in base_buffers}
    lines += [
        f"base_hold_buffers {len(base_buffers)}",
        f"own_hold_buffers {len(own)}",
        f"own_hold_buffer_area_um2 {sum(own.values()):.1f}",
        f"own_hold_buffer_share_pct {100.0 * sum(own.values()) / cell_area:.2f}",
    ]
text = "\n".join(lines) + "\n"
print(text, end="")
if args.out:
    with open(args.out, "w") as out:
        out.write(text)
