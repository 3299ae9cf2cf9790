import argparse
import fnmatch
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


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


# A clock net is marked CLOCK, or leads to a clock pin: a register's or clock gate's pin that its LEF marks
# USE CLOCK, or a macro or block pin named in sink_pins. From each such pin the driver is followed up through
# clock gates (by their clock pin) and through single-input cells (buffers and inverters), to a port or to any
# other driver, so that gated clock nets and the nets from the clock ports are included.
def clock_nets(block, sink_pins):
    found = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    pending = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal():
                continue
            pin = f"{master}/{iterm.getMTerm().getName()}"
            named = any(fnmatch.fnmatchcase(pin, pattern) for pattern in sink_pins)
            if iterm.getMTerm().getSigType() == "CLOCK" or named:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inputs = signal_inputs(iterm.getInst())
            clocked = [term for term in inputs if term.getMTerm().getSigType() == "CLOCK"]
            if clocked:
                pending.extend(term.getNet() for term in clocked)
            elif len(inputs) == 1:
                pending.append(inputs[0].getNet())
    return found


# The Python binding of the decoder cannot return a patch's offsets, so they are read from the wire's own data:
# the patch opcode (14) holds the first, and three operands (11) follow it with the others.
def patch_offsets(net, wire, index):
    codes = [wire.getOpcode(index + step) & 0x1f for step in range(4)] if index + 3 < wire.length() else []
    if codes != [14, 11, 11, 11]:
        raise ValueError(f"net {net.getName()}: patch at {index} not read, opcodes {codes}")
    return [wire.getData(index + step) for step in range(4)]


# A wire as its metal: each segment as a rectangle with its extensions, merged with those on the same track of
# the same layer and width, and the vias and patches at their places. The router may encode the same metal
# again in other paths or another order, and the wire type is left out, so only a change of shape counts.
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    tracks = {}
    vias = set()
    patches = set()
    points = {}
    layer = None
    width = 0
    last = None
    last_ext = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
            last_ext = None
            if opcode != odb.dbWireDecoder.PATH:
                junction = decoder.getJunctionValue()
                if junction not in points:
                    raise ValueError(f"net {net.getName()}: junction {junction} names no point")
                last = points[junction]
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            point = (x, y)
            points[decoder.getJunctionId()] = point
            if last is not None and point != last:
                if last[0] != point[0] and last[1] != point[1]:
                    raise ValueError(f"net {net.getName()}: diagonal segment {last} {point}")
                horizontal = last[1] == point[1]
                axis = 0 if horizontal else 1
                (low, low_ext), (high, high_ext) = sorted([(last[axis], last_ext), (point[axis], ext)])
                low -= width // 2 if low_ext is None else low_ext
                high += width // 2 if high_ext is None else high_ext
                key = (layer.getName(), horizontal, point[1 - axis], width)
                tracks.setdefault(key, []).append((low, high))
            last = point
            last_ext = ext
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if last is None:
                raise ValueError(f"net {net.getName()}: via {via.getName()} before any point")
            vias.add((via.getName(), last))
            points[decoder.getJunctionId()] = last
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            width = layer.getWidth()
            last_ext = None
        elif opcode == odb.dbWireDecoder.RECT:
            if last is None:
                raise ValueError(f"net {net.getName()}: patch before any point")
            x1, y1, x2, y2 = patch_offsets(net, wire, decoder.getJunctionId())
            patches.add((layer.getName(), last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise ValueError(f"net {net.getName()}: opcode {opcode} not read")
        opcode = decoder.next()
    segments = set()
    for key, spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for start, stop in spans[1:]:
            if start > high:
                segments.add(key + (low, high))
                low = start
            high = max(high, stop)
        segments.add(key + (low, high))
    return segments, vias, patches


parser = argparse.ArgumentParser(
    description="Compares the routed wires of every clock net of a base database with an ECO database's. "
    "Fails on a clock net whose wires differ, on one that either database lacks or leaves unrouted, "
    "and when the base has no routed clock net.")
parser.add_argument("base", help="the database before the ECO")
parser.add_argument("eco", help="the database after the ECO")
parser.add_argument("--sink-pins", nargs="*", default=[],
                    help="MASTER/PIN patterns of macro and block clock pins that the LEF does not mark USE CLOCK")
parser.add_argument("--list", type=int, default=20, help="how many differing nets to name")
parser.add_argument("--out", help="also write the figures to this file")
args = parser.parse_args()

base_db, base_block = load(args.base)
eco_db, eco_block = load(args.eco)
base_clocks = clock_nets(base_block, args.sink_pins)
eco_clocks = clock_nets(eco_block, args.sink_pins)
names = sorted(base_clocks | eco_clocks)

differ = []
missing = []
unrouted = []
routed = 0
for name in names:
    base_net = base_block.findNet(name)
    eco_net = eco_block.findNet(name)
    if base_net is None or eco_net is None:
        missing.append((name, "base" if base_net is None else "eco"))
        continue
    before = wire_shapes(base_net)
    after = wire_shapes(eco_net)
    if before is None and after is None:
        continue
    if before is None or after is None:
        unrouted.append((name, "base" if before is None else "eco"))
        continue
    routed += 1
    if before != after:
        differ.append((name, [len(part) for part in before], [len(part) for part in after]))

lines = [
    f"clock_nets {len(names)}",
    f"clock_nets_base {len(base_clocks)}",
    f"clock_nets_eco {len(eco_clocks)}",
    f"clock_nets_compared {routed}",
    f"clock_nets_differ {len(differ)}",
    f"clock_nets_missing {len(missing)}",
    f"clock_nets_unrouted {len(unrouted)}",
]
for name, before, after in differ[:args.list]:
    lines.append(f"differs {name} segments, vias, patches {before} -> {after}")
for name, side in missing[:args.list]:
    lines.append(f"missing {name} in {side}")
for name, side in unrouted[:args.list]:
    lines.append(f"unrouted {name} in {side}")
text = "\n".join(lines) + "\n"
print(text, end="")
if args.out:
    with open(args.out, "w") as out:
        out.write(text)

if routed == 0:
    sys.exit(f"no routed clock net found in {args.base}")
if differ or missing or unrouted:
    sys.exit(f"{len(differ)} clock nets rerouted, {len(missing)} missing and {len(unrouted)} unrouted")
