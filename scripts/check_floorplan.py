#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS OF THE SPECIFICATION
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
LAYOUT_GROWTH = 0.10
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
# outline fixed at RTL freeze
FROZEN_DIE = {"hpt_slice": (63.99, 89.64), "hpt_top": (198.45, 185.22)}
RESERVED_SHARE = 1 / 3
BAND_MAX_UM = 10.0
STRAP_REACH_UM = 10.0
CHANNEL_MAX_UM = 10.0
CHAIN_MAX = 1100
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LEVELS = {
    "hpt_slice": {"chains": 4, "top_layer": "M6", "supply_layer": "M6", "scan_in": range(0, 4)},
    "hpt_top": {"chains": 4, "top_layer": "M7", "supply_layer": "M9", "scan_in": range(16, 20)},
}
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
PASS_THROUGH = {"A": "Y", "D": "Q"}


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special = {}
        self.tracks = {}
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def um(self, value):
        return int(value) / self.units

    def parse(self, text):
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if match:
            self.units = int(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            raise ValueError("no DIEAREA")
        self.die = tuple(self.um(v) for v in match.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = match.groups()
            self.rows.append((self.um(x), self.um(y), self.um(x) + int(count) * self.um(step), self.um(y) + 0.27))
        for match in re.finditer(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[match.group(4)] = (self.um(match.group(1)), int(match.group(2)), self.um(match.group(3)))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        self.parse_special(self.section(text, "SPECIALNETS"))
        for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            layer, *box = match.groups()
            self.blockages.append((layer, tuple(self.um(v) for v in box)))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("- "):
                yield statement

    def parse_components(self, body):
        for statement in self.statements(body):
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            name, master = match.groups()
            if place:
                self.components[name] = (master, self.um(place.group(2)), self.um(place.group(3)), place.group(4))
            else:
                self.components[name] = (master, None, None, None)

    def parse_pins(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            shapes = []
            for port in re.split(r"\+ PORT", statement):
                layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not layers or not place:
                    continue
                ox, oy = self.um(place.group(2)), self.um(place.group(3))
                for layer, x1, y1, x2, y2 in layers:
                    shapes.append((layer, (ox + self.um(x1), oy + self.um(y1), ox + self.um(x2), oy + self.um(y2))))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    def parse_nets(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])

    def parse_special(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            wires = []
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                     statement):
                layer, width, shape, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = self.um(width) / 2
                xs = sorted((self.um(x1), self.um(x2)))
                ys = sorted((self.um(y1), self.um(y2)))
                if ys[0] == ys[1]:
                    box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
                else:
                    box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
                wires.append((layer, shape, box))
            self.special[name] = wires

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            block = re.search(r"CLASS BLOCK", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        if not ok:
            self.failures += 1

    def note(self, what):
        print(f"INFO {what}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set ::env\((\w+)\) (.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# SCAN CHAINS

def trace_chains(design, sizes, level, report):
    pin_of = {}
    for net, terms in design.nets.items():
        for comp, pin in terms:
            pin_of[(comp, pin)] = net
    scan_flops = {c for c, v in design.components.items() if v[0].startswith("SDFH")}
    seen = set()
    lengths = []
    for index in LEVELS[level]["scan_in"]:
        start = pin_of.get(("PIN", f"scan_in[{index}]"))
        end = f"scan_out[{index}]"
        if start is None:
            report.check(False, f"chain {index}: scan_in[{index}] is not connected")
            continue
        net = start
        count = 0
        closed = False
        for _ in range(len(scan_flops) + 2):
            targets = next_elements(design, pin_of, net, end)
            if len(targets) != 1:
                report.check(False, f"chain {index}: after {count} flops the chain has {len(targets)} continuations")
                break
            target = targets[0]
            if target == ("PIN", end):
                closed = True
                break
            if target[0] in seen:
                report.check(False, f"chain {index}: flop {target[0]} is on two chains")
                break
            seen.add(target[0])
            count += 1
            net = pin_of.get((target[0], "QN"))
            if net is None:
                report.check(False, f"chain {index}: {target[0]} QN is unconnected")
                break
        if closed:
            lengths.append(count)
            report.check(count <= CHAIN_MAX, f"chain {index}: {count} flops, at most {CHAIN_MAX}")
    report.check(len(lengths) == LEVELS[level]["chains"],
                 f"{len(lengths)} closed chains, {LEVELS[level]['chains']} wanted")
    missing = scan_flops - seen
    report.check(not missing, f"{len(seen)} of {len(scan_flops)} scan flops on a chain"
                 + (f" (first missing {sorted(missing)[0]})" if missing else ""))


def next_elements(design, pin_of, net, end):
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, depth = stack.pop()
        if current in visited or depth > 16:
            continue
        visited.add(current)
        for comp, pin in design.nets.get(current, []):
            if comp == "PIN":
                if pin == end:
                    found.append(("PIN", pin))
                continue
            master = design.components[comp][0]
            if pin == "SI":
                found.append((comp, pin))
            elif pin in PASS_THROUGH and re.match(r"(BUF|HB|INV|DLL)", master):
                out = pin_of.get((comp, PASS_THROUGH[pin]))
                if out:
                    stack.append((out, depth + 1))
    return found


# SLICE

def check_slice(floorplan, placed, settings, sizes, report):
    die = placed.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(abs(height / width - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"outline {width:.3f} x {height:.3f} um, height over width {height / width:.4f}, target {ASPECT}")

    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for master, *_ in floorplan.components.values():
        w, h, block = sizes[master]
        twin = re.fullmatch(r"DFFHQN?x(\d)_ASAP7_75t_(R|L|SL)", master)
        if twin:
            w = sizes[f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"][0]
        if block:
            macros += w * h
        else:
            cells += w * h
    report.check(settings.get("LAYOUT_GROWTH") == f"{100 * LAYOUT_GROWTH:.0f}",
                 f"layout growth {settings.get('LAYOUT_GROWTH')}%, {100 * LAYOUT_GROWTH:.0f}% planned")
    utilization = (cells * (1 + LAYOUT_GROWTH) + macros) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.2f}% of the core, from the synthesized netlist with scan flops "
                 f"and {100 * LAYOUT_GROWTH:.0f}% growth, target {100 * UTILIZATION:.0f}%")
    placed_cells = sum(sizes[m][0] * sizes[m][1] for m, *_ in placed.components.values() if not sizes[m][2])
    report.note(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                f"placed utilization {100 * (placed_cells + macros) / core_area:.2f}% with scan, taps and repair")

    # way RAM columns
    rams = {n: v for n, v in placed.components.items() if sizes[v[0]][2]}
    middle = (die[0] + die[2]) / 2
    report.check(len(rams) == 4, f"{len(rams)} way RAMs")
    for name, (master, x, y, orient) in sorted(rams.items()):
        w, h, _ = sizes[master]
        west = x + w / 2 < middle
        wanted = "MY" if west else "R0"
        # the mirrored column may stand up to one M5 pitch in, so its pins fall between M5 tracks
        flush_x = -0.001 < x - core[0] < 0.048 if west else abs(x + w - core[2]) < 0.01
        report.check(ORIENT.get(orient) == wanted and flush_x,
                     f"{name} at ({x:.3f}, {y:.3f}) {ORIENT.get(orient, orient)}, "
                     f"{'west' if west else 'east'} column wants {wanted} flush with the core edge")
    for side in (True, False):
        column = [v for v in rams.values() if (v[1] + sizes[v[0]][0] / 2 < middle) == side]
        if column:
            top = max(v[2] + sizes[v[0]][1] for v in column)
            # within one M4 pitch, the step on which the RAMs' pins meet the tracks
            report.check(-0.001 < core[3] - top < 0.048, f"{'west' if side else 'east'} column flush with the north edge")

    # keep-outs around the RAMs
    halo = float(settings.get("MACRO_HALO", "0"))
    report.check(halo > 0, f"macro halo {halo} um")
    intruders = 0
    for name, (master, x, y, _) in placed.components.items():
        w, h, block = sizes[master]
        if block or x is None:
            continue
        for rname, (rmaster, rx, ry, _) in rams.items():
            rw, rh, _ = sizes[rmaster]
            if overlap((x, y, x + w, y + h), (rx - halo, ry - halo, rx + rw + halo, ry + rh + halo)):
                intruders += 1
    report.check(intruders == 0, f"{intruders} cells inside the RAM halos")

    check_bands(placed, report)
    check_slice_pins(placed, rams, sizes, report)


def check_bands(design, report):
    die = design.die
    height = die[3] - die[1]
    bands = sorted(box for layer, box in design.blockages if layer == "M6")
    report.check(bool(bands), f"{len(bands)} reserved M6 bands")
    if not bands:
        return
    start, count, step = design.tracks.get("M6", (0.016, int(height / 0.064), 0.064))
    tracks = [start + k * step for k in range(count)]
    reserved = sum(1 for t in tracks if any(b[1] <= t <= b[3] for b in bands))
    report.check(reserved >= RESERVED_SHARE * len(tracks) - 0.5,
                 f"{reserved} of {len(tracks)} M6 tracks reserved ({100 * reserved / len(tracks):.1f}%), one third wanted")
    for box in bands:
        report.check(box[3] - box[1] <= BAND_MAX_UM + 1e-6 and box[0] <= die[0] and box[2] >= die[2],
                     f"band {box[1]:.3f} to {box[3]:.3f} um: {box[3] - box[1]:.3f} um tall, full width")
    straps = {}
    for net, wires in design.special.items():
        for layer, shape, box in wires:
            if layer == "M6":
                straps.setdefault(net, []).append(box)
                if any(overlap(box, band) for band in bands):
                    report.check(False, f"{net} M6 strap at {box[1]:.3f} lies in a reserved band")
    for net in ("VDD", "VSS"):
        centres = sorted((b[1] + b[3]) / 2 for b in straps.get(net, []))
        if not centres:
            report.check(False, f"{net} has no M6 straps")
            continue
        core = design.core()
        points = [core[1], core[3]] + [(a + b) / 2 for a, b in zip(centres, centres[1:])]
        reach = max(min(abs(p - c) for c in centres) for p in points)
        report.check(reach <= STRAP_REACH_UM, f"{net}: every row within {reach:.2f} um of an M6 strap")


def check_slice_pins(design, rams, sizes, report):
    die = design.die
    column_bottom = min(v[2] for v in rams.values()) if rams else die[3]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            report.check(layers == {"M6"}, f"supply pin {name} on {' '.join(sorted(layers))}, M6 wanted")
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        for layer, box in pin["shapes"]:
            east = abs(box[2] - die[2]) < 0.001
            below = box[3] <= column_bottom
            if not east or not below or layer_index(layer) > layer_index("M6"):
                wrong.append(f"{name} {layer} ({box[0]:.3f}, {box[1]:.3f})")
    report.check(not wrong, f"signal pins on the east edge below the RAM columns"
                 + (f": {len(wrong)} are not, such as {wrong[0]}" if wrong else ""))


# TOP

def check_top(floorplan, placed, settings, sizes, slice_plan_def, report, staging_ram="fakeram7_64x256"):
    die = placed.die
    slices = {n: v for n, v in placed.components.items() if v[0] == "hpt_slice"}
    rams = {n: v for n, v in placed.components.items() if v[0] == staging_ram}
    report.check(len(slices) == 4 and len(rams) == 2, f"{len(slices)} slices and {len(rams)} staging RAMs")
    wanted = {"u_slice0": ("north", "west", "R0"), "u_slice1": ("south", "west", "R0"),
              "u_slice2": ("north", "east", "MY"), "u_slice3": ("south", "east", "MY")}
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    boxes = {}
    for name, (master, x, y, orient) in sorted(slices.items()):
        w, h, _ = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        side = ("north" if y + h / 2 > middle_y else "south", "west" if x + w / 2 < middle_x else "east",
                ORIENT.get(orient, orient))
        report.check(wanted.get(name) == side, f"{name} {' '.join(side)}, {' '.join(wanted.get(name, ()))} wanted")
    if len(boxes) == 4:
        gaps = {
            "west north to south": boxes["u_slice0"][1] - boxes["u_slice1"][3],
            "east north to south": boxes["u_slice2"][1] - boxes["u_slice3"][3],
        }
        for name, gap in gaps.items():
            report.check(0 <= gap <= CHANNEL_MAX_UM, f"channel {name} {gap:.3f} um, at most {CHANNEL_MAX_UM}")
        spine = (boxes["u_slice0"][2], boxes["u_slice2"][0])
        for name, (master, x, y, orient) in sorted(rams.items()):
            w, h, _ = sizes[master]
            report.check(spine[0] <= x and x + w <= spine[1], f"{name} in the spine, {ORIENT.get(orient, orient)}")
        # slices' own M6 bands must stay blocked at the top
        bands = [box for layer, box in slice_plan_def.blockages if layer == "M6"]
        top_m6 = [box for layer, box in placed.blockages if layer == "M6"]
        sw, sh, _ = sizes["hpt_slice"]
        missing = 0
        for name, (x1, y1, x2, y2) in boxes.items():
            mirrored = ORIENT.get(slices[name][3]) == "MY"
            for band in bands:
                bx1, bx2 = (sw - band[2], sw - band[0]) if mirrored else (band[0], band[2])
                want = (x1 + max(bx1, 0), y1 + band[1], x1 + min(bx2, sw), y1 + band[3])
                covered = any(t[0] <= want[0] + 1e-3 and t[2] >= want[2] - 1e-3 and t[1] <= want[1] + 1e-3
                              and t[3] >= want[3] - 1e-3 for t in top_m6)
                missing += 0 if covered else 1
        report.check(bands and missing == 0, f"M6 blocked over {len(bands) * 4 - missing} of {len(bands) * 4} slice bands")
        intruding = [(net, box) for net, wires in placed.special.items() for layer, _, box in wires
                     if layer == "M6" and any(overlap(box, t) for t in top_m6)]
        report.check(not intruding, f"{len(intruding)} supply shapes of the top on M6 in the reserved bands")
    mesh = {layer for wires in placed.special.values() for layer, _, _ in wires}
    report.check({"M8", "M9"} <= mesh, "supply mesh on M8 and M9")
    north = re.compile(r"snoop\d_.*")
    wrong = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            if not pin["shapes"]:
                wrong.append(f"{name} unplaced")
            continue
        layer, box = pin["shapes"][0]
        edge = "north" if abs(box[3] - die[3]) < 0.001 else "south" if abs(box[1] - die[1]) < 0.001 else "other"
        if edge != ("north" if north.fullmatch(name) else "south") or layer_index(layer) > layer_index("M7"):
            wrong.append(f"{name} {layer} {edge}")
    report.check(not wrong, "snoop pins north, the rest south" + (f": {len(wrong)} are not, such as {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--slice", help="placed DEF of the slice, for the top's band keep-outs")
    parser.add_argument("--staging-ram", default="fakeram7_64x256", help="the top's staging RAM")
    parser.add_argument("--die-max", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a derivative's die, whose width follows from its spine: the height must equal HEIGHT "
                             "and the width be at most WIDTH, in place of the frozen die")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) + glob.glob(os.path.join(platform, "fake*.lef"))
    sizes = lef_sizes(lefs + args.lef)
    report = Report()
    try:
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        settings = read_settings(args.settings)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    unknown = {v[0] for v in placed.components.values()} - set(sizes)
    report.check(not unknown, "every master has a LEF size" + (f": missing {sorted(unknown)[0]}" if unknown else ""))
    if unknown:
        return 1

    wanted = LEVELS[args.level]
    if args.die_max:
        width = placed.die[2] - placed.die[0]
        height = placed.die[3] - placed.die[1]
        report.check(width <= args.die_max[0] + 0.001 and abs(height - args.die_max[1]) < 0.001,
                     f"placed die {width:.3f} x {height:.3f} um, at most {args.die_max[0]:g} wide and "
                     f"{args.die_max[1]:g} tall")
    else:
        frozen = FROZEN_DIE[args.level]
        die = (settings.get("DIE_WIDTH"), settings.get("DIE_HEIGHT"))
        report.check(die == tuple(f"{v:g}" for v in frozen) and
                     abs(placed.die[2] - placed.die[0] - frozen[0]) < 0.001 and
                     abs(placed.die[3] - placed.die[1] - frozen[1]) < 0.001,
                     f"settings: die {die[0]} x {die[1]} um, placed die {placed.die[2] - placed.die[0]:.3f} x "
                     f"{placed.die[3] - placed.die[1]:.3f} um, frozen {frozen[0]} x {frozen[1]} um")
    report.check(settings.get("MAX_ROUTING_LAYER") == wanted["top_layer"],
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, {wanted['top_layer']} wanted")
    if args.level == "hpt_slice":
        report.check(settings.get("CORE_UTILIZATION") == "53",
                     f"settings: utilization {settings.get('CORE_UTILIZATION')}")
        check_slice(floorplan, placed, settings, sizes, report)
    else:
        slice_def = Def(args.slice)
        check_top(floorplan, placed, settings, sizes, slice_def, report, args.staging_ram)
    for net, wires in placed.special.items():
        high = {layer for layer, _, _ in wires if layer_index(layer) > layer_index(wanted["supply_layer"])}
        report.check(not high, f"{net} wires up to {wanted['supply_layer']}" + (f", found {sorted(high)}" if high else ""))
    trace_chains(placed, sizes, args.level, report)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {args.level}, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
