#!/usr/bin/env python3
"""Writes two small layouts for scripts/metal_spacing.py into the folder given.

    python3 tests/cases/metal_spacing_cases.py FOLDER

below.gds (top cell below) holds four gaps under the 18 nm floor of M2 and M3, each at a short edge or a
corner, and must fail with four gaps. at_floor.gds (top cell at_floor) holds the same shapes with every gap at
exactly 18 nm, and must pass.
"""

import sys
from pathlib import Path

import klayout.db as db

WIDTH = 18
LAYERS = {"M2": (20, 0), "M3": (30, 0)}


def write(folder, name, gap):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(name)
    scale = 1 / (1000 * layout.dbu)

    def box(layer, x0, y0, x1, y1):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))

    # M2 line end against the side of a long wire
    box("M2", 0, 0, 2000, WIDTH)
    box("M2", 500, WIDTH + gap, 500 + WIDTH, 400)

    # M2 long wires side by side
    box("M2", 0, 1000, 2000, 1000 + WIDTH)
    box("M2", 0, 1000 + WIDTH + gap, 2000, 1000 + 2 * WIDTH + gap)

    # M3 line ends on one track
    box("M3", 0, 0, WIDTH, 800)
    box("M3", 0, 800 + gap, WIDTH, 1600)

    # M3 corners across a diagonal, the gap measured corner to corner
    diagonal = gap / 2 ** 0.5
    box("M3", 1000, 0, 1000 + WIDTH, 800)
    box("M3", 1000 + WIDTH + diagonal, 800 + diagonal, 1000 + 2 * WIDTH + diagonal, 1600)

    layout.write(str(folder / f"{name}.gds"))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder, "below", 12)
write(folder, "at_floor", 18)
