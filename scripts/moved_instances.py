import argparse
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"no database {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"no block in {path}")
    return db, chip.getBlock()


# Fillers are removed and placed again by every ECO round, so they are left out on both sides.
def places(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), master.isBlock())
    return found


parser = argparse.ArgumentParser(
    description="Instances of a base database that an ECO database moved or removed, matched by name. "
    "Fillers are not counted. A removed instance counts as moved, since it has left its place. "
    "Fails when a macro or hardened block moved, or with --max-pct when too many instances did.")
parser.add_argument("base", help="the database before the ECO")
parser.add_argument("eco", help="the database after the ECO")
parser.add_argument("--max-pct", type=float, help="fail when more than this share of the base instances moved")
parser.add_argument("--list", type=int, default=20, help="how many moved instances to name")
parser.add_argument("--out", help="also write the figures to this file")
args = parser.parse_args()

base_db, base_block = load(args.base)
eco_db, eco_block = load(args.eco)
before = places(base_block)
after = places(eco_block)
if not before:
    sys.exit(f"no instances in {args.base}")

moved = sorted(name for name in before.keys() & after.keys() if before[name][1:3] != after[name][1:3])
removed = sorted(before.keys() - after.keys())
added = sorted(after.keys() - before.keys())
resized = sorted(name for name in before.keys() & after.keys() if before[name][0] != after[name][0])
resized_moved = [name for name in moved if before[name][0] != after[name][0]]
blocks = [name for name in moved + removed if before[name][3]]
dbu = base_block.getDbUnitsPerMicron()
share = 100.0 * (len(moved) + len(removed)) / len(before)

lines = [
    f"base_instances {len(before)}",
    f"eco_instances {len(after)}",
    f"added {len(added)}",
    f"removed {len(removed)}",
    f"resized {len(resized)}",
    f"moved {len(moved)}",
    f"moved_resized {len(resized_moved)}",
    f"moved_unchanged {len(moved) - len(resized_moved)}",
    f"moved_share_pct {share:.3f}",
    f"moved_macros {len(blocks)}",
]
for name in moved[:args.list]:
    (_, (x0, y0), turn0, _), (_, (x1, y1), turn1, _) = before[name], after[name]
    lines.append(f"moved_instance {name} {before[name][0]} -> {after[name][0]} "
                 f"({x0 / dbu:.3f} {y0 / dbu:.3f} {turn0}) -> ({x1 / dbu:.3f} {y1 / dbu:.3f} {turn1})")
for name in removed[:args.list]:
    lines.append(f"removed_instance {name} {before[name][0]}")
text = "\n".join(lines) + "\n"
print(text, end="")
if args.out:
    with open(args.out, "w") as out:
        out.write(text)

# macros and hardened blocks are frozen
if blocks:
    sys.exit(f"{len(blocks)} macros or blocks moved, such as {blocks[0]}")
if args.max_pct is not None and share > args.max_pct:
    sys.exit(f"moved_share_pct {share:.3f} is over {args.max_pct}")
