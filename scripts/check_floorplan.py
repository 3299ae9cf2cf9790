"""Floorplan and scan targets of a placed level.

Run as: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
"""

import fnmatch
import re
import sys
import tomllib

import odb

LIMITS = {"rqc_slice": "signoff/rqc_slice.limits.toml", "rqc": "signoff/rqc.limits.toml"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MAX_CHAIN = 700

# designed pin edges, first match wins
PIN_EDGES = {
    "rqc_slice": [("line_*", "east"), ("scan_*", "west"), ("*", "west")],
    "rqc": [("ingress*", "west"), ("axi_*", "east"), ("*", "south")],
}
# utilization band of the placed slice around its 56% target
UTILIZATION_BAND = {"rqc_slice": (53.0, 60.0)}


def read_settings(level):
    settings = {}
    text = open(f"flow/{level}/config.mk").read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


level, database_path = sys.argv[1], sys.argv[2]
settings = read_settings(level)
limits = tomllib.load(open(LIMITS[level], "rb"))
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def um(value):
    return value / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# utilization: cells, taps and macros over the core, fillers left out. The outline is sized at placement,
# so the band holds there; a routed level adds its clock tree and hold buffers and is only reported.
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in instances
           if inst.getMaster().getType() != "CORE_SPACER")
utilization = 100.0 * area / (um(core.dx()) * um(core.dy()))
routed = any(net.getWire() is not None for net in block.getNets())
print(f"utilization {utilization:.1f}%{' (routed, not judged)' if routed else ''}")
if level in UTILIZATION_BAND and not routed:
    low, high = UTILIZATION_BAND[level]
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low}% to {high}%")

# keep-outs: the macro halo and the placement blockages hold no cell
halo = int(float(settings["MACRO_HALO"][0]) * dbu)
keep_outs = []
for macro in macros:
    box = macro.getBBox()
    keep_outs.append((macro.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
repeater_areas = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    (repeater_areas if blockage.isSoft() else keep_outs).append(("blockage", rect))
# the top's channels, soft blockages from the resize stage on, hold only repeaters and taps, and fillers once routed
REPEATER = re.compile(r"(BUF|INV|HB\d|TAPCELL|FILLER)")
for cell in cells:
    box = cell.getBBox()
    for name, keep_out in keep_outs:
        # well taps stand at fixed spacing in every row, blockages included
        if name == "blockage" and cell.getMaster().getName().startswith("TAPCELL"):
            continue
        if overlaps(box, keep_out):
            failures.append(f"cell {cell.getName()} inside the keep-out of {name}")
            break
    else:
        if not REPEATER.match(cell.getMaster().getName()) and any(overlaps(box, area) for _, area in repeater_areas):
            failures.append(f"cell {cell.getName()} ({cell.getMaster().getName()}) in a repeater channel")

# macros: orientation and row
if level == "rqc_slice":
    patterns = settings["BANK_MACROS"]
    for index, pattern in enumerate(patterns):
        found = [macro for macro in macros if fnmatch.fnmatchcase(macro.getName(), pattern)]
        if len(found) != 1:
            failures.append(f"{len(found)} macros match {pattern}")
            continue
        macro = found[0]
        expected = "MY" if index % 2 == 0 else "R0"
        if macro.getOrient() != expected:
            failures.append(f"macro {macro.getName()} is {macro.getOrient()}, not {expected}")
        if core.yMax() - macro.getBBox().yMax() > 0.05 * dbu or macro.getBBox().yMax() > core.yMax():
            failures.append(f"macro {macro.getName()} is not flush with the north edge")
    west_to_east = sorted(macros, key=lambda macro: macro.getBBox().xMin())
    order = [next(i for i, p in enumerate(patterns) if fnmatch.fnmatchcase(m.getName(), p)) for m in west_to_east]
    if order != sorted(order):
        failures.append("staging macros are not in bank order from west to east")
else:
    for macro in macros:
        if macro.getOrient() != "R0":
            failures.append(f"macro {macro.getName()} is {macro.getOrient()}, not R0")
    slices = sorted((m for m in macros if m.getMaster().getName() == "rqc_slice"), key=lambda m: -m.getBBox().yMax())
    for upper, lower in zip(slices, slices[1:]):
        channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        if channel > 10.0 + 1e-6:
            failures.append(f"channel of {channel:.2f} um between {upper.getName()} and {lower.getName()}")
for macro in macros:
    if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        failures.append(f"macro {macro.getName()} is {macro.getPlacementStatus()}")

# pin edges and layers
top_layer = limits["routing"]["top_layer"]
top_supply_layer = limits["routing"]["top_supply_layer"]
for bterm in block.getBTerms():
    name = bterm.getName()
    supply = bterm.getSigType() in ("POWER", "GROUND")
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if supply:
                if layer != top_supply_layer:
                    failures.append(f"supply pin {name} on {layer}, not {top_supply_layer}")
                continue
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                failures.append(f"pin {name} on {layer}, above {top_layer}")
            edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                     "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
            expected = next(edge for pattern, edge in PIN_EDGES[level] if fnmatch.fnmatchcase(name, pattern))
            if not edges[expected]:
                failures.append(f"pin {name} is not on the {expected} edge")
if level == "rqc_slice":
    clock = block.findBTerm("core_clk").getBBox()
    middle = (die.yMin() + die.yMax()) / 2
    if abs((clock.yMin() + clock.yMax()) / 2 - middle) > 1.0 * dbu:
        failures.append("core_clk is not at the middle of the west edge")

# routing layer settings against the locked limits
signal_top = settings["ROUTING_LAYERS"][0].split("-")[-1]
if signal_top != top_layer:
    failures.append(f"flow routes signals up to {signal_top}, limit is {top_layer}")
if settings["GRID_TOP_LAYER"][0] != top_supply_layer:
    failures.append(f"grid ends on {settings['GRID_TOP_LAYER'][0]}, limit is {top_supply_layer}")

# scan: every flop a scan flop on exactly one chain of one clock, at most 700 flops a chain
# The top's tree reaches its flops through up to 23 cells (trunk, clock gates and branches), so the trace
# stops only at a depth no tree here comes near; a flop whose source it does not find counts as clock None.
def clock_source(net, depth=0):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and depth < 64:
            source = iterm.getInst().findITerm("CLK") or iterm.getInst().findITerm("A")
            if source and source.getNet():
                return clock_source(source.getNet(), depth + 1)
    return None


plain_flops = [cell.getName() for cell in cells if cell.getMaster().getName().startswith("DFF")]
if plain_flops:
    failures.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
scan_flops = {cell.getName() for cell in cells if cell.getMaster().getName().startswith("SDFH")}
chained = set()


def downstream(net, depth=0):
    """The nets that a net reaches through repair buffers."""
    nets = [net]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if depth < 40 and iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet():
                nets += downstream(output.getNet(), depth + 1)
    return nets


def upstream(net, depth=0):
    """The nets that drive a net through repair buffers."""
    nets = [net]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if depth < 40 and iterm.isOutputSignal() and master.startswith(("BUF", "INV", "HB")):
            source = next(term for term in iterm.getInst().getITerms() if term.isInputSignal())
            if source.getNet():
                nets += upstream(source.getNet(), depth + 1)
    return nets


def reaches_slice(port, pin):
    net = block.findBTerm(port).getNet()
    nets = downstream(net) if pin == "scan_in" else upstream(net)
    return any(term.getInst().getMaster().isBlock() and term.getMTerm().getName().startswith(pin)
               for net in nets for term in net.getITerms())


chains = sorted(int(re.match(r"scan_in\[(\d+)\]", bterm.getName()).group(1))
                for bterm in block.getBTerms() if re.match(r"scan_in\[\d+\]$", bterm.getName()))
through = [chain for chain in chains if reaches_slice(f"scan_in[{chain}]", "scan_in")]
for chain in through:
    if not reaches_slice(f"scan_out[{chain}]", "scan_out"):
        failures.append(f"chain {chain} does not pass scan_out[{chain}] through a slice")
if through:
    print(f"{len(through)} chains pass through the slices")

for chain in [chain for chain in chains if chain not in through]:
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    net = scan_in.getNet()
    members = []
    while True:
        loads = [iterm for reached in downstream(net) for iterm in reached.getITerms()
                 if iterm.getMTerm().getName() == "SI"]
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if inst.getName() in chained or len(members) > len(scan_flops):
            failures.append(f"chain {chain} loops at {inst.getName()}")
            break
        members.append(inst)
        chained.add(inst.getName())
        net = inst.findITerm("QN").getNet()
    end_nets = {reached.getName() for reached in downstream(net)}
    if scan_out.getNet() is None or scan_out.getNet().getName() not in end_nets or not members:
        failures.append(f"chain {chain} does not reach scan_out[{chain}]")
        continue
    clocks = {clock_source(member.findITerm("CLK").getNet()) for member in members}
    if len(clocks) != 1:
        failures.append(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
    if len(members) > MAX_CHAIN:
        failures.append(f"chain {chain} holds {len(members)} flops")
    if fnmatch.fnmatchcase(members[-1].getName(), settings["SCAN_NO_END"][0]):
        failures.append(f"chain {chain} ends on {members[-1].getName()}")
    print(f"chain {chain}: {len(members)} flops on {clocks.pop()}")
missing = scan_flops - chained
if missing:
    failures.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

shown = {}
for failure in failures:
    words = failure.split()
    kind = " ".join(words[:1] + words[2:4])
    shown[kind] = shown.get(kind, 0) + 1
    if shown[kind] <= 5:
        print(f"FAIL {failure}")
for kind, count in shown.items():
    if count > 5:
        print(f"FAIL ... {count} failures of the kind '{kind}'")
if failures:
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1)
print("floorplan check passed")
