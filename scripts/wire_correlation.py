"""Correlates the wire estimates of placement and global route with extraction, net by net, from
the files that flow/lib/wire_correlation.tcl writes, fits the per-um wire RC that the placement
estimate needs, and compares the same paths' delays on each parasitics source.

    python3 scripts/wire_correlation.py pins PATHS.json OUT.txt [COUNT]
    python3 scripts/wire_correlation.py table --estimate SPEF --global SPEF --extracted SPEF \
        --nets NETS --global-lengths LENGTHS --routed-lengths LENGTHS --macros MACROS > TABLE
    python3 scripts/wire_correlation.py fit TABLE [--plot PNG]
    python3 scripts/wire_correlation.py merge BASE.spef OTHER.spef TABLE [--detour 1.3 | --across] [--scale K] > SPEF
    python3 scripts/wire_correlation.py paths NAME=RETIMED.json ...
"""
import argparse
import json
import math
import os
import struct
import sys
import zlib

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_CLASSES = [(0, 10), (10, 30), (30, 100), (100, 300), (300, 1e9)]
LONG = 30.0


def platform_rc(path):
    """The platform's per-um wire RC (kohm, fF) by layer and for signal nets."""
    layers = {}
    signal = None
    for line in open(path):
        fields = line.split()
        if len(fields) < 6 or fields[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        values = dict(zip(fields[1::2], fields[2::2]))
        if fields[0] == "set_layer_rc" and "-layer" in values:
            layers[values["-layer"]] = (float(values["-resistance"]), float(values["-capacitance"]))
        elif fields[0] == "set_wire_rc" and fields[1] == "-signal":
            values = dict(zip(fields[2::2], fields[3::2]))
            signal = (float(values["-resistance"]), float(values["-capacitance"]))
    return layers, signal


def plain(name):
    return name.replace("\\", "")


# CHECKS
def read_checks(json_path):
    """Every check of every report in the file: the tool's warnings may stand between them."""
    text = open(json_path).read()
    decoder = json.JSONDecoder()
    checks = []
    start = text.find('{"checks"')
    while start >= 0:
        report, end = decoder.raw_decode(text, start)
        checks += report["checks"]
        start = text.find('{"checks"', end)
    return checks


def path_pins(json_path, out_path, count=20):
    checks = [check for check in read_checks(json_path) if check["path_group"] == "clk"]
    checks.sort(key=lambda check: check["slack"])
    with open(out_path, "w") as out:
        for check in checks[:count]:
            out.write(" ".join(point["pin"] for point in check["source_path"]) + "\n")


# SPEF
def read_spef(path):
    """Per net: total capacitance (fF, coupling included), sum of resistances (ohm)."""
    scale_c = {"FF": 1.0, "PF": 1e3}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    unit_c = unit_r = 1.0
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                if line.startswith("*D_NET"):
                    _, name, cap = line.split()[:3]
                    name = plain(names.get(name, name))
                    net = [float(cap) * unit_c, 0.0]
                    nets[name] = net
                    section = None
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    section = None
                elif line.startswith("*CAP") or line.startswith("*CONN"):
                    section = None
                elif line.startswith("*C_UNIT"):
                    unit_c = float(line.split()[1]) * scale_c[line.split()[2]]
                elif line.startswith("*R_UNIT"):
                    unit_r = float(line.split()[1]) * scale_r[line.split()[2]]
                elif section is None and line[1:2].isdigit() and net is None:
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * unit_r
    return nets


def read_lengths(path):
    """Router lengths by layer (um) from report_wire_length -verbose."""
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        layers = [field[:-3] for field in header[5:] if field.endswith("_wl")]
        for line in report:
            fields = line.split()
            if len(fields) < 5:
                continue
            by_layer = {layer: float(value) for layer, value in zip(layers, fields[5:])}
            lengths[plain(fields[1])] = (float(fields[2]), by_layer)
    return lengths


def read_macros(path):
    macros = {}
    die = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        else:
            macros[plain(fields[0])] = (fields[1], *map(float, fields[2:6]))
    return die, macros


# REGIONS
def crosses_macro(macros, x0, y0, x1, y1):
    """Pins on both sides of a macro, which the net must cross or go round."""
    for master, mx0, my0, mx1, my1 in macros.values():
        if master == "srm_lane":
            continue
        if x0 < mx0 and x1 > mx1 and y0 < my1 and y1 > my0:
            return True
        if y0 < my0 and y1 > my1 and x0 < mx1 and x1 > mx0:
            return True
    return False


def region_of(macros, x, y):
    """Top level: the band above the lanes by columns between the window SRAMs."""
    lanes = [box for master, *box in macros.values() if master == "srm_lane"]
    if not lanes:
        return "lane"
    lane_top = max(box[3] for box in lanes)
    if y < lane_top:
        return "lane edge"
    if y < lane_top + 30.0:
        return "corridor"
    windows = sorted(box for master, *box in macros.values() if master == "fakeram7_256x256")
    if len(windows) != 4:
        return "band"
    if x < windows[0][0] or x > windows[3][2]:
        return "band sides"
    if windows[1][2] <= x <= windows[2][0]:
        return "band middle"
    if windows[0][2] <= x <= windows[1][0] or windows[2][2] <= x <= windows[3][0]:
        return "pair columns"
    return "over SRAMs"


# TABLE
def table(args):
    layer_rc, signal_rc = platform_rc(args.platform_rc)
    clock_rc = args.clock_rc or layer_rc["M5"]
    signal_rc = args.signal_rc or signal_rc
    estimate = read_spef(args.estimate)
    global_route = read_spef(args.global_)
    extracted = read_spef(args.extracted)
    global_lengths = read_lengths(args.global_lengths)
    routed_lengths = read_lengths(args.routed_lengths)
    _, macros = read_macros(args.macros)
    columns = ["net", "kind", "pins", "hpwl", "x", "y", "region", "est_len", "est_c", "est_r",
               "est_via_r", "crosses", "grt_len", "grt_c", "grt_r", "route_len", "ext_c", "ext_r",
               "route_layers", "layer_c", "layer_r"]
    print("\t".join(columns))
    kinds = {"SIGNAL": "signal", "CLOCK": "clock_trunk", "CLOCK_LEAF": "clock_leaf"}
    with open(args.nets) as nets:
        nets.readline()
        for line in nets:
            name, kind, pins, hpwl, x0, y0, x1, y1 = line.split()
            name = plain(name)
            if name not in estimate or name not in extracted or name not in routed_lengths:
                continue
            est_c, est_r = estimate[name]
            if est_c <= 0:
                continue
            # The estimate's wire is its capacitance over the per-um figure that it used, and the
            # rest of its resistance is the vias that it adds at each pin.
            kind = kinds.get(kind, "signal")
            wire_r, wire_c = clock_rc if kind == "clock_trunk" else signal_rc
            est_len = est_c / wire_c
            est_via_r = est_r - est_len * wire_r * 1e3
            grt_c, grt_r = global_route.get(name, (float("nan"), float("nan")))
            grt_len = global_lengths.get(name, (float("nan"), {}))[0]
            route_len, by_layer = routed_lengths[name]
            layer_c = sum(by_layer.get(layer, 0.0) * layer_rc[layer][1] for layer in layer_rc)
            layer_r = sum(by_layer.get(layer, 0.0) * layer_rc[layer][0] for layer in layer_rc) * 1e3
            layers = ",".join(f"{layer}:{by_layer[layer]:.1f}" for layer in LAYERS
                              if by_layer.get(layer, 0.0) > 0) or "-"
            x = (float(x0) + float(x1)) / 2
            y = (float(y0) + float(y1)) / 2
            row = [name, kind, pins, hpwl, f"{x:.1f}", f"{y:.1f}",
                   region_of(macros, x, y).replace(" ", "_"), f"{est_len:.2f}", f"{est_c:.3f}",
                   f"{est_r:.1f}", f"{est_via_r:.1f}",
                   "1" if crosses_macro(macros, *map(float, (x0, y0, x1, y1))) else "0", f"{grt_len:.2f}", f"{grt_c:.3f}", f"{grt_r:.1f}",
                   f"{route_len:.2f}", f"{extracted[name][0]:.3f}", f"{extracted[name][1]:.1f}",
                   layers, f"{layer_c:.3f}", f"{layer_r:.1f}"]
            print("\t".join(row))


def read_table(path):
    rows = []
    with open(path) as source:
        columns = source.readline().split()
        for line in source:
            row = dict(zip(columns, line.rstrip("\n").split("\t")))
            for key in columns:
                if key not in ("net", "kind", "region", "route_layers"):
                    row[key] = float(row[key])
            rows.append(row)
    return rows


# FIT
def quantile(values, q):
    values = sorted(values)
    if not values:
        return float("nan")
    position = q * (len(values) - 1)
    low = int(math.floor(position))
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def spread(values):
    return f"{quantile(values, 0.5):6.2f} ({quantile(values, 0.1):5.2f} to {quantile(values, 0.9):5.2f})"


def length_class(length):
    for low, high in LENGTH_CLASSES:
        if low <= length < high:
            return f"{low}-{high}" if high < 1e9 else f"{low}+"
    return "?"


def fit(args):
    rows = [row for row in read_table(args.table) if row["route_len"] > 0 and row["est_len"] > 0]
    out = sys.stdout
    for kind in ("signal", "clock_trunk", "clock_leaf"):
        kind_rows = [row for row in rows if row["kind"] == kind]
        if not kind_rows:
            continue
        option = "-clock" if kind == "clock_trunk" else "-signal"
        out.write(f"\n{kind.upper().replace('_', ' ')} NETS ({len(kind_rows)}, estimated with set_wire_rc {option})\n")
        out.write("ratios, median (10th to 90th percentile), by the estimate's length (um)\n")
        out.write(f"{'length':>8} {'nets':>6} {'routed/estimate':>22} {'grt/estimate':>22} "
                  f"{'estimate/hpwl':>22} {'ext C/est C':>22} {'ext R/est R':>22} {'grt C/est C':>22} "
                  f"{'grt R/est R':>22}\n")
        for low, high in LENGTH_CLASSES:
            group = [row for row in kind_rows if low <= row["est_len"] < high]
            if not group:
                continue
            grt = [row for row in group if not math.isnan(row["grt_c"]) and row["grt_len"] > 0]
            out.write(f"{length_class(low):>8} {len(group):6d} "
                      f"{spread([r['route_len'] / r['est_len'] for r in group]):>22} "
                      f"{spread([r['grt_len'] / r['est_len'] for r in grt]):>22} "
                      f"{spread([r['est_len'] / max(r['hpwl'], 0.1) for r in group]):>22} "
                      f"{spread([r['ext_c'] / r['est_c'] for r in group]):>22} "
                      f"{spread([r['ext_r'] / max(r['est_r'], 1e-3) for r in group]):>22} "
                      f"{spread([r['grt_c'] / r['est_c'] for r in grt]):>22} "
                      f"{spread([r['grt_r'] / max(r['est_r'], 1e-3) for r in grt]):>22}\n")
        long_rows = [row for row in kind_rows if row["est_len"] >= LONG]
        if not long_rows:
            continue

        # Per-um figures of the routes themselves
        out.write(f"\nper um of routed wire, nets over {LONG:.0f} um of estimate: median (10th to 90th)\n")
        out.write(f"  extracted C {spread([r['ext_c'] / r['route_len'] for r in long_rows])} fF/um, "
                  f"from the layers' RC {spread([r['layer_c'] / r['route_len'] for r in long_rows])}\n")
        out.write(f"  extracted R {spread([r['ext_r'] / r['route_len'] for r in long_rows])} ohm/um, "
                  f"from the layers' RC {spread([r['layer_r'] / r['route_len'] for r in long_rows])}\n")
        totals = {}
        for row in long_rows:
            for item in row["route_layers"].split(","):
                if ":" in item:
                    layer, value = item.split(":")
                    totals[layer] = totals.get(layer, 0.0) + float(value)
        whole = sum(totals.values())
        out.write("  routed length by layer: " + ", ".join(
            f"{layer} {100 * totals[layer] / whole:.1f}%" for layer in LAYERS if layer in totals) + "\n")

        # By region
        out.write(f"\nby region, nets over {LONG:.0f} um: nets, routed/estimate, ext C/est C, "
                  f"ext R/est R, grt C/est C\n")
        for region in sorted({row["region"] for row in long_rows}):
            group = [row for row in long_rows if row["region"] == region]
            out.write(f"  {region:>14} {len(group):6d} {spread([r['route_len'] / r['est_len'] for r in group])} "
                      f"{spread([r['ext_c'] / r['est_c'] for r in group])} "
                      f"{spread([r['ext_r'] / max(r['est_r'], 1e-3) for r in group])} "
                      f"{spread([r['grt_c'] / r['est_c'] for r in group if not math.isnan(r['grt_c'])])}\n")

        # Macros in the way
        out.write(f"\nnets over {LONG:.0f} um with pins on both sides of a macro: nets, routed/estimate, "
                  f"grt/estimate, ext C/est C\n")
        for crossing in (1.0, 0.0):
            group = [row for row in long_rows if row["crosses"] == crossing]
            if group:
                out.write(f"  {'across' if crossing else 'clear':>14} {len(group):6d} "
                          f"{spread([r['route_len'] / r['est_len'] for r in group])} "
                          f"{spread([r['grt_len'] / r['est_len'] for r in group if r['grt_len'] > 0])} "
                          f"{spread([r['ext_c'] / r['est_c'] for r in group])}\n")

        # Fit per um of the estimate's length, so that it takes in the routes' detour; the vias
        # that the estimate adds at the pins stay as they are.
        for target, c_key, r_key in (("extraction", "ext_c", "ext_r"), ("global route", "grt_c", "grt_r")):
            group = [row for row in long_rows if not math.isnan(row[c_key])]
            c_fit = quantile([row[c_key] / row["est_len"] for row in group], 0.5)
            r_fit = quantile([(row[r_key] - row["est_via_r"]) / row["est_len"] for row in group], 0.5) / 1e3
            c_sum = sum(row[c_key] for row in group) / sum(row["est_len"] for row in group)
            r_sum = sum(row[r_key] - row["est_via_r"] for row in group) / sum(row["est_len"] for row in group) / 1e3
            out.write(f"\nfit to {target}, {len(group)} nets over {LONG:.0f} um: "
                      f"set_wire_rc {option} -resistance {r_fit:.4f} -capacitance {c_fit:.4f} "
                      f"(median per um of estimate; length-weighted {r_sum:.4f} and {c_sum:.4f})\n")
            out.write(f"  after the fit, {target} over estimate, median (10th to 90th):\n")
            for low, high in LENGTH_CLASSES:
                subset = [row for row in kind_rows if low <= row["est_len"] < high and not math.isnan(row[c_key])]
                if not subset:
                    continue
                c_ratio = [row[c_key] / (row["est_len"] * c_fit) for row in subset]
                r_ratio = [row[r_key] / (row["est_len"] * r_fit * 1e3 + row["est_via_r"]) for row in subset]
                within = sum(1 for value in c_ratio if abs(value - 1) <= 0.1) / len(subset)
                out.write(f"  {length_class(low):>8} {len(subset):6d}  C {spread(c_ratio)}  R {spread(r_ratio)}"
                          f"  C within 10%: {100 * within:4.1f}%\n")
    if args.plot:
        plot(rows, args.plot)


# PLOT
def plot(rows, path):
    """Extracted over estimated capacitance against the estimate's length, both on log scales:
    signal nets grey, clock leaves orange, clock trunks red; lines at ratios 1 and 2 and at 10, 30, 100 and 300 um."""
    width, height = 800, 500
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def to_x(length):
        return int((math.log10(max(length, 1.0)) / 3.0) * (width - 1))

    def to_y(ratio):
        return int((1 - (math.log2(min(max(ratio, 0.25), 8.0)) + 2) / 5.0) * (height - 1))

    for length in (10, 30, 100, 300):
        for y in range(height):
            put(to_x(length), y, (200, 200, 255))
    for ratio in (1, 2):
        for x in range(width):
            put(x, to_y(ratio), (120, 120, 255))
    for kind, colour in (("signal", (90, 90, 90)), ("clock_leaf", (240, 150, 30)), ("clock_trunk", (220, 30, 30))):
        for row in rows:
            if row["kind"] == kind:
                put(to_x(row["est_len"]), to_y(row["ext_c"] / row["est_c"]), colour)
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# MERGE
def merge(args):
    """The base SPEF with the chosen nets' parasitics taken from the other one: the detoured nets
    (routed length over the estimate's above the bound), or the nets across a macro."""
    chosen = set()
    for row in read_table(args.table):
        if args.across and row["crosses"] == 1.0:
            chosen.add(row["net"])
        elif not args.across and row["route_len"] > args.detour * row["est_len"]:
            chosen.add(row["net"])
    if args.scale:
        scale_spef(args.base, chosen, args.scale)
        return
    blocks = {}
    name = None
    with open(args.other) as other:
        for line in other:
            if line.startswith("*D_NET"):
                name = plain(line.split()[1])
                if name in chosen:
                    blocks[name] = [line]
                else:
                    name = None
            elif name is not None:
                blocks[name].append(line)
                if line.startswith("*END"):
                    name = None
    taken = 0
    skipping = False
    with open(args.base) as base:
        for line in base:
            if line.startswith("*D_NET"):
                name = plain(line.split()[1])
                skipping = name in blocks
                if skipping:
                    sys.stdout.write("".join(blocks[name]))
                    taken += 1
            if not skipping:
                sys.stdout.write(line)
            elif line.startswith("*END"):
                skipping = False
    sys.stderr.write(f"{taken} of {len(chosen)} chosen nets taken from {args.other}\n")


def scale_spef(path, chosen, factor):
    """The chosen nets' wire capacitance and resistance scaled by one factor, as a detour of that
    length would scale them; the estimate's vias at the pins (the resistors that end on a pin)
    stay."""
    name = None
    section = None
    total = 0
    with open(path) as base:
        for line in base:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = plain(fields[1]) if plain(fields[1]) in chosen else None
                if name:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
                    total += 1
            elif line.startswith("*"):
                section = line.split()[0]
                if section == "*END":
                    name = None
            elif name and section in ("*CAP", "*RES"):
                fields = line.split()
                if section == "*CAP" and len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
                elif section == "*RES" and len(fields) == 4 and ":" in fields[1] and ":" in fields[2] \
                        and fields[1].split(":")[-1].isdigit() and fields[2].split(":")[-1].isdigit():
                    line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}\n"
            sys.stdout.write(line)
    sys.stderr.write(f"{total} of {len(chosen)} chosen nets scaled by {factor}\n")


# PATHS
def stages(check):
    """Per net of the data path: the net, its driver's delay and its wire delay (ps). The listed
    path alternates driver and load pins from the startpoint's output on."""
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else points[0]["arrival"]
    result = []
    for index in range(0, len(points) - 1, 2):
        driver = points[index]
        load = points[index + 1]
        before = points[index - 1]["arrival"] if index > 0 else launch
        result.append((driver.get("net", ""), (driver["arrival"] - before) * 1e12,
                       (load["arrival"] - driver["arrival"]) * 1e12))
    return result


def paths(args):
    sources = []
    for item in args.retimed:
        name, path = item.split("=", 1)
        checks = read_checks(path)
        sources.append((name, {(c["source_path"][0]["pin"], c["endpoint"]): c for c in checks}))
    keys = list(sources[0][1])
    names = [name for name, _ in sources]
    print("per path: slack, data path delay, launch and capture clock arrival (ps)")
    print(f"{'path':>5} " + " ".join(f"{name + ' slack':>14}" for name in names) + "  "
          + " ".join(f"{name + ' data':>13}" for name in names) + "  "
          + " ".join(f"{name + ' skew':>13}" for name in names))
    totals = {name: [0.0, 0.0, 0.0, 0.0, 0] for name in names}
    for number, key in enumerate(keys, 1):
        line = []
        figures = {}
        for name, checks in sources:
            check = checks.get(key)
            if check is None:
                figures[name] = None
                continue
            launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
            capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
            data = check["data_arrival_time"] - launch
            wire = sum(stage[2] for stage in stages(check)) / 1e12
            figures[name] = (check["slack"], data, launch, capture, wire)
            totals[name][0] += data
            totals[name][1] += wire
            totals[name][2] += capture - launch
            totals[name][3] += check["slack"]
            totals[name][4] += 1
        line.append(f"{number:5d}")
        line.append(" ".join(f"{figures[n][0] * 1e12:14.1f}" if figures[n] else f"{'-':>14}" for n in names))
        line.append(" ".join(f"{figures[n][1] * 1e12:13.1f}" if figures[n] else f"{'-':>13}" for n in names))
        line.append(" ".join(f"{(figures[n][3] - figures[n][2]) * 1e12:13.1f}" if figures[n] else f"{'-':>13}"
                             for n in names))
        print(" ".join(line[:1]) + " " + line[1] + "  " + line[2] + "  " + line[3])
    print(f"\nmeans over the {len(keys)} paths (ps): slack, data path delay, of which wires, "
          f"capture minus launch clock")
    for name in names:
        data, wire, skew, slack, count = totals[name]
        count = max(count, 1)
        print(f"  {name:>12} {totals[name][4]:3d} paths  slack {slack / count * 1e12:8.1f}  "
              f"data {data / count * 1e12:8.1f}  wires {wire / count * 1e12:8.1f}  clock {skew / count * 1e12:8.1f}")

    # Net by net
    reference = names[-1]
    print(f"\nnets of these paths, stage delay (driver cell and wire, ps) against {reference}:")
    ratios = {name: [] for name in names}
    for key in keys:
        per_source = {}
        for name, checks in sources:
            if key in checks:
                per_source[name] = {net: cell + wire for net, cell, wire in stages(checks[key])}
        if reference not in per_source:
            continue
        for name in names:
            if name not in per_source:
                continue
            for net, delay in per_source[reference].items():
                if net in per_source[name] and delay > 1.0:
                    ratios[name].append(per_source[name][net] / delay)
    for name in names:
        print(f"  {name:>12} {len(ratios[name]):5d} stages, over {reference}: {spread(ratios[name])}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("json")
    pins.add_argument("out")
    pins.add_argument("count", nargs="?", type=int, default=20)
    build = commands.add_parser("table")
    build.add_argument("--estimate", required=True)
    build.add_argument("--global", dest="global_", required=True)
    build.add_argument("--extracted", required=True)
    build.add_argument("--nets", required=True)
    build.add_argument("--global-lengths", required=True)
    build.add_argument("--routed-lengths", required=True)
    build.add_argument("--macros", required=True)
    build.add_argument("--platform-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms/asap7/setRC.tcl"))
    build.add_argument("--clock-rc", nargs=2, type=float,
                       help="the estimate's clock wire RC, kohm and fF per um (default the clock stage's M5)")
    build.add_argument("--signal-rc", nargs=2, type=float,
                       help="the estimate's signal wire RC, kohm and fF per um (default the platform's)")
    fitting = commands.add_parser("fit")
    fitting.add_argument("table")
    fitting.add_argument("--plot")
    merging = commands.add_parser("merge")
    merging.add_argument("base")
    merging.add_argument("other")
    merging.add_argument("table")
    merging.add_argument("--detour", type=float, default=1.3)
    merging.add_argument("--across", action="store_true")
    merging.add_argument("--scale", type=float, help="scale the chosen nets of the base instead")
    timing = commands.add_parser("paths")
    timing.add_argument("retimed", nargs="+")
    args = parser.parse_args()
    if args.command == "pins":
        path_pins(args.json, args.out, args.count)
    elif args.command == "table":
        table(args)
    elif args.command == "fit":
        fit(args)
    elif args.command == "merge":
        merge(args)
    else:
        paths(args)


if __name__ == "__main__":
    main()
