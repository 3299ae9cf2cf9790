#!/usr/bin/env python3
"""Global-routing overflow summed over square tiles, from a congestion report that global_route wrote.

Usage: congestion_tiles.py REPORT [TILE_UM]

Prints one table for east-west and one for north-south overflow. Rows are tiles from north to south, named
by their south edge in um, and columns are named by their west edge. A report with no entry, or an entry
that does not parse, is an error.
"""
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    tile = float(sys.argv[2]) if len(sys.argv) == 3 else 20.0
    text = open(sys.argv[1]).read()
    entries = ENTRY.findall(text)
    if not entries or len(entries) != text.count("violation type:"):
        raise SystemExit(f"{sys.argv[1]}: {text.count('violation type:')} entries, {len(entries)} parsed")
    overflow = collections.Counter()
    for direction, amount, x0, y0, _, _ in entries:
        overflow[direction, int(float(x0) // tile), int(float(y0) // tile)] += int(amount)
    columns = range(max(key[1] for key in overflow) + 1)
    rows = range(max(key[2] for key in overflow), -1, -1)
    for direction, title in (("Horizontal", "east-west"), ("Vertical", "north-south")):
        print(f"{title} overflow, {tile:g} um tiles")
        print("      " + "".join(f"{column * tile:6.0f}" for column in columns))
        for row in rows:
            print(f"{row * tile:6.0f}" + "".join(f"{overflow[direction, column, row]:6d}" for column in columns))
        print()


main()
