"""Pin order of a level, read from its routed database, for chip integration.

Usage: openroad -python -exit scripts/pin_order.py DATABASE OUT.csv

Writes one row per pin shape: the edge, the position along the edge (west and east edges from south to
north, north and south edges from west to east), the pin, its direction, layer and centre in um. Supply pins
are listed with their nets. A pin that stands on no die edge is an error.
"""
import csv
import sys

import odb

EDGES = ("west", "north", "east", "south")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                gaps = {
                    "west": box.xMin() - die.xMin(),
                    "east": die.xMax() - box.xMax(),
                    "south": box.yMin() - die.yMin(),
                    "north": die.yMax() - box.yMax(),
                }
                edge = min(gaps, key=gaps.get)
                if gaps[edge] > 0 and bterm.getSigType() not in ("POWER", "GROUND"):
                    raise SystemExit(f"{bterm.getName()}: pin at ({x / scale:.3f}, {y / scale:.3f}) is on no die edge")
                if bterm.getSigType() in ("POWER", "GROUND"):
                    edge = "supply"
                position = y if edge in ("west", "east") else x
                rows.append((edge, position, bterm.getName(), bterm.getIoType().lower(),
                             box.getTechLayer().getName(), x / scale, y / scale))

    order = {edge: index for index, edge in enumerate(EDGES + ("supply",))}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    with open(sys.argv[2], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index = {}
        for edge, _, name, direction, layer, x, y in rows:
            index[edge] = index.get(edge, 0) + 1
            writer.writerow([edge, index[edge], name, direction, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{edge} {count}" for edge, count in index.items())
    print(f"{len(rows)} pin shapes: {counts}")


main()
