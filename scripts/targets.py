import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

import odb

# SPECIFICATION
LANE_UTILIZATION = 0.52
GROWTH = 1.15                  # clock tree, hold and repair buffers over synthesis (sizing)
FLOW_MAPPING = {"srm_lane": 1.13, "srm_top": 1.0}   # flow's synthesis over the sizing table
MACRO_HALO_UM = 2.16
EGRESS_STRIP_UM = 3.78         # rows under the lanes for the egress ports' buffers (top floorplan)
MAX_CHANNEL_UM = 12.0
DIE_ASPECT = 2.5
MAX_SLVT_SHARE = 0.25
PLANNED_CELLS = {"srm_lane": 26000, "srm_top": 62000}
SIZE_RATIO = 1.5               # the sign-off command's bar over the locked cells
LANES = 4
MAX_IR_DROP_PCT = 2.0
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")

LANE_SIDES = [("egr_*", "south"), ("feed_*", "north"), ("cfg_*", "north"), ("rel_*", "north"),
              ("scan_*", "north"), ("test_mode", "north"), ("clk", "north"), ("rst_n", "north")]
TOP_SIDES = [("egr*", "south"), ("ptx_in_*", "west"), ("ptx_out_*", "east"), ("ing_*", "north"),
             ("crd_*", "north"), ("reg_*", "north"), ("scan_*", "north"), ("test_mode", "north"),
             ("clk", "north"), ("rst_n", "north")]

failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    failures += not ok


def load(path, name):
    if not pathlib.Path(path).is_file():
        verdict(f"{name}_database", False, f"{path} is missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != name:
        verdict(f"{name}_database", False, f"{path} holds no {name}")
        return None
    return block


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILL", "DECAP")):
        return "fill"
    return "cell"


class Level:
    def __init__(self, block):
        self.block = block
        self.name = block.getName()
        self.scale = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.die = block.getDieArea()
        self.insts = {"macro": [], "tap": [], "fill": [], "cell": []}
        for inst in block.getInsts():
            self.insts[kind(inst)].append(inst)
        self.cells = len(self.insts["cell"])
        self.slvt = sum(1 for inst in self.insts["cell"] if inst.getMaster().getName().endswith("_SL"))
        row = block.getRows()[0].getSite()
        self.row_um = row.getHeight() / self.scale
        self.site_um = row.getWidth() / self.scale

    def um(self, value):
        return value / self.scale

    def area(self, insts):
        return sum(self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight()) for inst in insts)

    def macros(self, master):
        found = [inst for inst in self.insts["macro"] if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: inst.getBBox().xMin())

    def side(self, bterm):
        box = bterm.getBBox()
        if box.yMax() == self.die.yMax():
            return "north"
        if box.yMin() == self.die.yMin():
            return "south"
        if box.xMin() == self.die.xMin():
            return "west"
        if box.xMax() == self.die.xMax():
            return "east"
        return "inside"

    def signal_pins(self):
        return [bterm for bterm in self.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def placed(insts):
    return all(inst.getPlacementStatus() in PLACED for inst in insts)


def orients(insts):
    return [inst.getOrient() for inst in insts]


def span(bterms):
    centres = [(bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 for bterm in bterms]
    return min(centres), max(centres)


# UTILIZATION
# The lane core is sized at 52% of cells and macros from the synthesized netlist. The final
# figure may exceed that by the growth that the sizing allows for the tree, hold and repair
# buffers, applied to the cells' share, and may fall short of it only by the rounding of the
# core to whole rows and sites.
def check_utilization(lane):
    core_area = lane.um(lane.core.dx()) * lane.um(lane.core.dy())
    macro_area = lane.area(lane.insts["macro"])
    used = (lane.area(lane.insts["cell"]) + lane.area(lane.insts["tap"]) + macro_area) / core_area
    rounding = LANE_UTILIZATION * (lane.row_um / lane.um(lane.core.dy()) + lane.site_um / lane.um(lane.core.dx()))
    macro_share = macro_area / core_area
    low = LANE_UTILIZATION - rounding
    high = macro_share + (LANE_UTILIZATION - macro_share) * GROWTH
    verdict("lane_utilization", low <= used <= high,
            f"{100 * used:.2f}% of the core, cells, taps and macros (allowed {100 * low:.2f}% to {100 * high:.2f}%)")


# OUTLINE
def check_outline(top):
    lanes = top.macros("srm_lane")
    if len(lanes) != LANES:
        verdict("lane_channels", False, f"{len(lanes)} lanes, {LANES} expected")
    else:
        gaps = [top.um(right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(lanes, lanes[1:])]
        row = len({lane.getBBox().yMin() for lane in lanes}) == 1
        verdict("lane_channels", row and all(0 <= gap <= MAX_CHANNEL_UM for gap in gaps),
                f"{', '.join(f'{gap:.2f}' for gap in gaps)} um between lanes in {'one row' if row else 'no single row'}"
                f" (at most {MAX_CHANNEL_UM:g} um)")

    # The height is the width over 2.5, rounded to whole rows.
    width, height = top.um(top.die.dx()), top.um(top.die.dy())
    low, high = width / (width / DIE_ASPECT + top.row_um), width / (width / DIE_ASPECT - top.row_um)
    verdict("die_aspect", low <= width / height <= high,
            f"{width:.2f} x {height:.2f} um, {width / height:.4f} (allowed {low:.4f} to {high:.4f})")


# PINS
def check_sides(level, rules):
    misplaced = []
    pins = level.signal_pins()
    for bterm in pins:
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(bterm.getName(), pattern)), "no rule")
        if not bterm.getBPins() or level.side(bterm) != wanted:
            misplaced.append(f"{bterm.getName()} {level.side(bterm)}, wanted {wanted}")
    verdict(f"{level.name}_pin_sides", pins and not misplaced,
            f"{len(pins)} signal pins, {len(misplaced)} misplaced" + (f": {'; '.join(misplaced[:5])}" if misplaced else ""))


def check_between(name, level, bterms, left, right):
    if not bterms or left is None:
        verdict(name, False, "pins or macros missing")
        return
    low, high = span(bterms)
    verdict(name, left.getBBox().xMax() <= low and high <= right.getBBox().xMin(),
            f"{len(bterms)} pins from x {level.um(low):.2f} to {level.um(high):.2f} um, gap from "
            f"{level.um(left.getBBox().xMax()):.2f} to {level.um(right.getBBox().xMin()):.2f} um")


def check_pins(lane, top):
    if lane:
        check_sides(lane, LANE_SIDES)
        staging = lane.macros("fakeram_256x128")
        link = [bterm for bterm in lane.signal_pins() if re.match(r"(feed|cfg|rel)_", bterm.getName())]
        pair = (staging[1], staging[2]) if len(staging) == 4 else (None, None)
        check_between("lane_link_pins_between_pairs", lane, link, *pair)
    if top:
        check_sides(top, TOP_SIDES)
        window = top.macros("fakeram7_256x256")
        ingress = [bterm for bterm in top.signal_pins() if bterm.getName().startswith("ing_")]
        pair = (window[1], window[2]) if len(window) == 4 else (None, None)
        check_between("top_ingress_pins_between_pairs", top, ingress, *pair)

        strays, lanes = [], {inst.getName(): inst for inst in top.macros("srm_lane")}
        for bterm in top.signal_pins():
            match = re.match(r"egr(\d+)_", bterm.getName())
            if not match:
                continue
            lane = lanes.get(f"u_lane{match.group(1)}")
            low, high = span([bterm])
            if lane is None or not lane.getBBox().xMin() <= low <= lane.getBBox().xMax():
                strays.append(bterm.getName())
        verdict("top_egress_under_lanes", not strays,
                f"{len(strays)} egress pins outside their lane's width" + (f": {', '.join(strays[:5])}" if strays else ""))


# VT MIX AND SIZE
def check_cells(lane, top, limits):
    levels = [level for level in (lane, top) if level]
    for level in levels:
        share = level.slvt / level.cells if level.cells else 1.0
        verdict(f"{level.name}_slvt", level.cells and share <= MAX_SLVT_SHARE,
                f"{level.slvt} of {level.cells} cells, {100 * share:.1f}% (at most {100 * MAX_SLVT_SHARE:.0f}%)")
        mapping = FLOW_MAPPING[level.name]
        plan = PLANNED_CELLS[level.name] * mapping * GROWTH
        verdict(f"{level.name}_cells_plan", level.cells <= plan,
                f"{level.cells} cells without taps, fill and macros (at most {plan:.0f}, {PLANNED_CELLS[level.name]} planned"
                + (f" times {mapping:g} for the flow's mapping" if mapping != 1 else "")
                + f" times {GROWTH:g} for tree, hold and repair)")
    if lane and top:
        cells = LANES * lane.cells + top.cells
        slvt = LANES * lane.slvt + top.slvt
        verdict("block_slvt", slvt / cells <= MAX_SLVT_SHARE,
                f"{slvt} of {cells} cells with each lane counted {LANES} times, {100 * slvt / cells:.1f}%"
                f" (at most {100 * MAX_SLVT_SHARE:.0f}%)")
        plan = sum(PLANNED_CELLS[name] * FLOW_MAPPING[name] * GROWTH * (LANES if name == "srm_lane" else 1)
                   for name in PLANNED_CELLS)
        verdict("block_cells_plan", cells <= plan, f"{cells} cells (at most {plan:.0f})")
        bar = (LANES * limits["srm_lane"] + limits["srm_top"]) * SIZE_RATIO
        verdict("block_cells_lock", cells <= bar, f"{cells} cells (at most {bar:.0f})")
    else:
        verdict("block_cells", False, "both levels are needed")


# MACROS
# Pairs stand face to face (MY west of R0). The lane's staging SRAMs stand along its north edge
# and the descriptor SRAM at its west edge under them, each within one halo of the edge. The
# top's window SRAMs stand above the lanes, with the register file between the pairs.
def check_macros(lane, top):
    if lane:
        staging, descriptor = lane.macros("fakeram_256x128"), lane.macros("fakeram7_128x64")
        halo = MACRO_HALO_UM * lane.scale
        ok = (len(staging) == 4 and len(descriptor) == 1 and placed(staging + descriptor)
              and orients(staging) == ["MY", "R0", "MY", "R0"] and orients(descriptor) == ["MY"]
              and all(lane.core.yMax() - inst.getBBox().yMax() <= halo for inst in staging)
              and descriptor[0].getBBox().xMin() - lane.core.xMin() <= halo
              and descriptor[0].getBBox().yMax() <= staging[0].getBBox().yMin())
        verdict("lane_macros", ok, f"{len(staging)} staging SRAMs {' '.join(orients(staging))} with tops "
                f"{', '.join(f'{lane.um(lane.core.yMax() - inst.getBBox().yMax()):.2f}' for inst in staging)} um "
                f"below the core edge, {len(descriptor)} descriptor SRAM {' '.join(orients(descriptor))}")
    if top:
        window, tracker = top.macros("fakeram7_256x256"), top.macros("fakeregfile_64x64")
        lanes = top.macros("srm_lane")
        lane_top = max((inst.getBBox().yMax() for inst in lanes), default=top.die.yMax())
        strip = EGRESS_STRIP_UM * top.scale
        rules = [
            ("counts", len(window) == 4 and len(tracker) == 1 and len(lanes) == LANES),
            ("placed", placed(window + tracker + lanes)),
            ("window orientations", orients(window) == ["MY", "R0", "MY", "R0"]),
            ("register file orientation", orients(tracker) == ["R0"]),
            ("lane orientations", set(orients(lanes)) == {"R0"}),
            ("lanes in one row on the egress strip",
             len({inst.getBBox().yMin() for inst in lanes}) == 1
             and all(0 <= inst.getBBox().yMin() - top.core.yMin() <= strip for inst in lanes)),
            ("window above the lanes", all(inst.getBBox().yMin() >= lane_top for inst in window)),
            ("register file between the pairs", len(window) == 4 and len(tracker) == 1
             and window[1].getBBox().xMax() <= tracker[0].getBBox().xMin()
             and tracker[0].getBBox().xMax() <= window[2].getBBox().xMin()),
        ]
        broken = [name for name, held in rules if not held]
        lane_rise = ", ".join(f"{top.um(inst.getBBox().yMin() - top.core.yMin()):.2f}" for inst in lanes)
        verdict("top_macros", not broken, f"{len(window)} window SRAMs {' '.join(orients(window))}, {len(tracker)} register "
                f"file {' '.join(orients(tracker))}, {len(lanes)} lanes {' '.join(orients(lanes))} at {lane_rise} um above "
                f"the core edge (at most {EGRESS_STRIP_UM})" + (f"; broken: {', '.join(broken)}" if broken else ""))
    if lane and top:
        lane_srams = [inst for inst in lane.insts["macro"] if inst.getPlacementStatus() in PLACED]
        top_srams = [inst for inst in top.insts["macro"] if inst.getPlacementStatus() in PLACED
                     and inst.getMaster().getName() != "srm_lane"]
        lanes = [inst for inst in top.macros("srm_lane") if inst.getPlacementStatus() in PLACED]
        count = len(lane_srams) * len(lanes) + len(top_srams)
        verdict("srams_placed", count == 25, f"{len(lane_srams)} in each of {len(lanes)} lanes and {len(top_srams)} "
                f"at the top, {count} (25 expected)")
    else:
        verdict("srams_placed", False, "both levels are needed")


# REPORTS
def read_report(folder, check):
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        return None, f"{path} is missing"
    entry = json.loads(path.read_text()).get("checks", {}).get(check)
    if entry is None:
        return None, f"{path} has no {check} check"
    return entry, str(path)


def check_ir(lane_folder, top_folder):
    drops = {}
    for name, folder in (("lane", lane_folder), ("top", top_folder)):
        entry, where = read_report(folder, "ir")
        if entry is None:
            verdict("ir_drop", False, where)
            return
        for item in entry.get("items", []):
            if not item["name"].startswith("drop/"):
                continue
            match = re.match(r"\s*(-?[\d.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
            if item.get("status") == "error" or not match:
                verdict("ir_drop", False, f"{where}: {item['name']} has no figure ({item.get('text', '')})")
                return
            drops.setdefault(item["name"][5:], {})[name] = float(match.group(1))
    if not drops:
        verdict("ir_drop", False, "no supply net was analysed")
    for net, levels in sorted(drops.items()):
        if set(levels) != {"lane", "top"}:
            verdict(f"ir_drop_{net}", False, f"analysed only at the {' and '.join(levels)}")
            continue
        total = levels["lane"] + levels["top"]
        verdict(f"ir_drop_{net}", total <= MAX_IR_DROP_PCT,
                f"lane {levels['lane']:.3f}% + top {levels['top']:.3f}% = {total:.3f}% (at most {MAX_IR_DROP_PCT:g}%)")



# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lane-signoff", required=True)
parser.add_argument("--top-signoff", required=True)
options = parser.parse_args()

limits = {}
for name in PLANNED_CELLS:
    with open(f"signoff/{name}.limits.toml", "rb") as stream:
        limits[name] = tomllib.load(stream)["cells"]

lane_block, top_block = load(options.lane, "srm_lane"), load(options.top, "srm_top")
lane = Level(lane_block) if lane_block else None
top = Level(top_block) if top_block else None
if lane:
    check_utilization(lane)
else:
    verdict("lane_utilization", False, "no lane database")
if top:
    check_outline(top)
else:
    verdict("outline", False, "no top database")
check_pins(lane, top)
check_cells(lane, top, limits)
check_macros(lane, top)
check_ir(options.lane_signoff, options.top_signoff)

print(f"TARGETS {'FAIL (' + str(failures) + ')' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
