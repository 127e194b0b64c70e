# Nets of a global route that cross vertical cuts of the top's band, by unit and layer.
#   openroad -python -exit -no_splash flow/lib/cut_demand.py ODB REPORT [X]... [-- LAYER ADJUSTMENT...]
# Without X, the cuts run through the middle of each window SRAM and of the die.
# A net crosses a cut at X when one of its guides on a horizontal layer spans X. Each net is
# counted once per layer and side of the window SRAMs' lower edge (over them only M6 is free).
# A net is named after the unit of the registers that it feeds: every combinational cell takes
# the unit of the first register, macro or block input that a breadth-first walk back from the
# sinks reaches it from. Nets driven by a window SRAM or a lane count as theirs, clock nets as
# CLOCK and nets from a port by the port's bus. The tracks at each cut are those of the horizontal
# layers between the lanes' north edge and the top of the core, less the block's layer adjustments,
# split at the window SRAMs' lower edge as the crossings are; over an SRAM only the layers above
# its obstructions count. The supply straps are not taken off.
import collections
import re
import sys

import odb

arguments = sys.argv[1:]
pairs = arguments[arguments.index("--") + 1:] if "--" in arguments else []
arguments = arguments[:arguments.index("--")] if "--" in arguments else arguments
if len(arguments) < 2 or len(pairs) % 2:
    sys.exit("usage: cut_demand.py ODB REPORT [X]... [-- LAYER ADJUSTMENT...]")
odb_path, report_path = arguments[:2]
cuts = [float(value) for value in arguments[2:]]
adjustments = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
if not cuts:
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeram7_256x256":
            cuts.append((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / units)
    cuts.append((block.getDieArea().xMin() + block.getDieArea().xMax()) / 2 / units)
    cuts.sort()


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top:" + re.sub(r"\[.*", "", re.sub(r"\$.*", "", parts[0]))
    unit = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[*]", unit))


def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or re.match(r"(DFF|SDF|ICG|DHL|DLL|fake)", master.getName()) is not None


# UNITS OF SINKS
label = {}
queue = collections.deque()
macro_top = None
for inst in block.getInsts():
    if not sequential(inst):
        continue
    if inst.getMaster().isBlock():
        label[inst.getName()] = "lane inputs" if inst.getMaster().getName() == "srm_lane" else "SRAM inputs"
        if inst.getMaster().getName() == "fakeram7_256x256":
            macro_top = inst.getBBox().yMin() if macro_top is None else min(macro_top, inst.getBBox().yMin())
    else:
        label[inst.getName()] = unit_of(inst.getName())
    queue.append(inst)
if macro_top is None:
    sys.exit(f"{odb_path}: no window SRAM")
while queue:
    inst = queue.popleft()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for source in net.getITerms():
            driver = source.getInst()
            if source.isOutputSignal() and driver.getName() not in label and not sequential(driver):
                label[driver.getName()] = label[inst.getName()]
                queue.append(driver)

# CROSSINGS
crossing = {cut: collections.defaultdict(collections.Counter) for cut in cuts}
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    net_guides = net.getGuides()
    if not net_guides:
        continue
    guides += len(net_guides)
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if net.getSigType() == "CLOCK":
        unit = "CLOCK"
    elif driver is None:
        unit = "port " + re.sub(r"\[.*", "", net.getName())
    elif driver.getMaster().getName() == "srm_lane":
        unit = "lane outputs"
    elif driver.getMaster().getName() == "fakeram7_256x256":
        unit = "SRAM outputs"
    else:
        unit = label.get(driver.getName(), "unlabelled")
    for cut in cuts:
        x = cut * units
        sides = set()
        for guide in net_guides:
            box = guide.getBox()
            if guide.getLayer().getDirection() == "HORIZONTAL" and box.xMin() < x < box.xMax():
                side = "over" if box.yMin() >= macro_top else "below"
                sides.add(f"{guide.getLayer().getName()} {side}")
        for side in sides:
            crossing[cut][unit][side] += 1
if guides == 0:
    sys.exit(f"{odb_path}: no route guides, so no global route to read")

# TRACKS
tech = db.getTech()
core = block.getCoreArea()
lane_top = max(inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().getName() == "srm_lane")
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x256"]


def tracks(cut):
    x = cut * units
    blocked = set()
    for sram in srams:
        box = sram.getBBox()
        if box.xMin() <= x <= box.xMax():
            for obstruction in sram.getMaster().getObstructions():
                if obstruction.getTechLayer() is not None:
                    blocked.add(obstruction.getTechLayer().getName())
    counts = collections.Counter()
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING" or layer.getDirection() != "HORIZONTAL" or layer.getName() not in adjustments:
            continue
        keep = 1.0 - adjustments[layer.getName()]
        counts[f"{layer.getName()} below"] += (macro_top - lane_top) / layer.getPitch() * keep
        if layer.getName() not in blocked:
            counts[f"{layer.getName()} over"] += (core.yMax() - macro_top) / layer.getPitch() * keep
    return counts


# REPORT
with open(report_path, "w") as handle:
    handle.write(f"window SRAMs' lower edge at {macro_top / units:.2f} um, lanes' north edge at {lane_top / units:.2f} um\n")
    for cut in cuts:
        capacity = tracks(cut)
        if capacity:
            handle.write(f"\ncut x {cut:.1f} um: {int(sum(capacity.values()))} tracks, "
                         + ", ".join(f"{side} {int(count)}" for side, count in sorted(capacity.items())))
        totals = collections.Counter()
        for counts in crossing[cut].values():
            totals.update(counts)
        handle.write(f"\ncut x {cut:.1f} um: {sum(totals.values())} crossings, "
                     + ", ".join(f"{side} {count}" for side, count in sorted(totals.items())) + "\n")
        for unit, counts in sorted(crossing[cut].items(), key=lambda item: -sum(item[1].values()))[:20]:
            handle.write(f"  {unit:52s} {sum(counts.values()):6d}  "
                         + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())) + "\n")
print(open(report_path).read(), end="")
