#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import check_floorplan  # noqa: E402

# TARGETS OF THE SPECIFICATION
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
SLVT_MAX_PCT = 35.0
CHAINS = 20
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICE_CHAINS = 4

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"(FILLER|DECAP)")
THROUGH = {"A": "Y"}


class Targets:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.seen = set()

    def judge(self, key, ok, text):
        self.seen.add(key)
        if ok:
            print(f"PASS {key}: {text}")
            if key in self.pending:
                print(f"FAIL {key}: passes, so its row in the pending list must go")
                self.failed.append(key)
        elif key in self.pending:
            print(f"OPEN {key}: {text}, listed as pending")
        else:
            print(f"FAIL {key}: {text}")
            self.failed.append(key)

    def broken(self, key, text):
        print(f"FAIL {key}: {text}")
        self.failed.append(key)


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


# FLOORPLAN CHECK
# The floorplan check already holds outline, channels, bands and chains; it is run on the routed layouts and
# its lines are read back.

def run_floorplan_check(arguments):
    command = [sys.executable, str(pathlib.Path(__file__).resolve().parents[1] / "check_floorplan.py")] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    if not lines or not re.match(r"(PASSED|FAILED): ", lines[-1]):
        raise RuntimeError(f"floorplan check ended without its verdict (exit {result.returncode}): "
                           f"{(result.stderr.strip().splitlines() or ['no output'])[-1]}")
    return lines


def find(lines, pattern):
    found = []
    for line in lines:
        verdict, _, text = line.partition(" ")
        match = re.match(pattern, text)
        if verdict in ("PASS", "FAIL") and match:
            found.append((verdict == "PASS", match))
    return found


# LAYOUT FIGURES

def core_utilization(design, sizes):
    core = design.core()
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design.components.values()
               if not FILL.match(master))
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def spine_utilization(top, sizes):
    """Cells, RAMs and taps of the top between the slice columns, over that strip of the core."""
    width = sizes["hpt_slice"][0]
    west = max(top.components[name][1] + width for name in SLICES[:2])
    east = min(top.components[name][1] for name in SLICES[2:])
    core = top.core()
    area = 0.0
    outside = 0
    for master, x, _, _ in top.components.values():
        if master == "hpt_slice" or FILL.match(master) or x is None:
            continue
        if west <= x + sizes[master][0] / 2 <= east:
            area += sizes[master][0] * sizes[master][1]
        else:
            outside += 1
    return 100 * area / ((east - west) * (core[3] - core[1])), west, east, outside


def planned_setting(paths, name):
    value = None
    for path in paths:
        match = re.findall(rf"^set ::env\({name}\) (\S+)", pathlib.Path(path).read_text(), re.M)
        value = match[-1] if match else value
    return value


def slvt_share(design, sizes):
    cells = [master for master, *_ in design.components.values()
             if not PHYSICAL.match(master) and not sizes[master][2]]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt, len(cells)


def via_m6_shapes(text, units):
    shapes = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", check_floorplan.Def.section(text, "VIAS"), re.M | re.S):
        rects = re.findall(r"\+ RECT M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        if rects:
            shapes[match.group(1)] = [tuple(int(v) / units for v in rect) for rect in rects]
    return shapes


def lef_via_m6_shapes(path):
    shapes = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
        body = re.search(r"LAYER M6 ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", match.group(0))
        if body:
            shapes[match.group(1)] = [tuple(float(v) for v in body.groups())]
    return shapes


def m6_signal_shapes(path, tech_lef):
    """Boxes of routed M6 wires and via landings of the signal nets, in um."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = lef_via_m6_shapes(tech_lef)
    vias.update(via_m6_shapes(text, units))
    boxes = []
    for statement in check_floorplan.Def.section(text, "NETS").split(";"):
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            last = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "RECT" and last is not None:
                    close = words.index(")", index)
                    x1, y1, x2, y2 = (int(v) / units for v in words[index + 2:close])
                    if layer == "M6":
                        boxes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                    index = close + 1
                    continue
                if word == "(":
                    close = words.index(")", index)
                    point = words[index + 1:close]
                    x = last[0] if point[0] == "*" else int(point[0]) / units
                    y = last[1] if point[1] == "*" else int(point[1]) / units
                    if last is not None and layer == "M6":
                        boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    last = (x, y)
                    index = close + 1
                    continue
                if word in vias and last is not None:
                    for x1, y1, x2, y2 in vias[word]:
                        boxes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index += 1
    return boxes


def inside(box, band):
    return box[0] < band[2] and band[0] < box[2] and box[1] < band[3] and band[1] < box[3]


def slice_bands(slice_design):
    return [box for layer, box in slice_design.blockages if layer == "M6"]


def top_bands(top, sizes, slice_design):
    width = sizes["hpt_slice"][0]
    bands = []
    for name in SLICES:
        master, x, y, orient = top.components[name]
        for band in slice_bands(slice_design):
            if check_floorplan.ORIENT.get(orient) == "MY":
                left, right = width - band[2], width - band[0]
            else:
                left, right = band[0], band[2]
            bands.append((x + max(left, 0), y + band[1], x + min(right, width), y + band[3]))
    return bands


# CHAINS ACROSS THE HIERARCHY

def reaches(design, pin_of, start, goal):
    stack = [(start, 0)]
    visited = set()
    while stack:
        net, depth = stack.pop()
        if net is None or net in visited or depth > 16:
            continue
        visited.add(net)
        for component, pin in design.nets.get(net, []):
            if (component, pin) == goal:
                return True
            if component != "PIN" and pin in THROUGH and re.match(r"(BUF|HB)", design.components[component][0]):
                stack.append((pin_of.get((component, THROUGH[pin])), depth + 1))
    return False


def slice_chain_links(top):
    pin_of = {(component, pin): net for net, terms in top.nets.items() for component, pin in terms}
    broken = {}
    for copy, name in enumerate(SLICES):
        for chain in range(SLICE_CHAINS):
            index = SLICE_CHAINS * copy + chain
            if not reaches(top, pin_of, pin_of.get(("PIN", f"scan_in[{index}]")), (name, f"scan_in[{chain}]")):
                broken.setdefault(name, []).append(f"scan_in[{index}] to {name}")
            if not reaches(top, pin_of, pin_of.get((name, f"scan_out[{chain}]")), ("PIN", f"scan_out[{index}]")):
                broken.setdefault(name, []).append(f"{name} to scan_out[{index}]")
    return broken


def main():
    parser = argparse.ArgumentParser(description="holds the routed layouts to the specification's targets that "
                                     "sign-off does not measure")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-floorplan", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--spine-settings", nargs="+", metavar="TCL",
                        help="also report the spine's utilization, with the plan's figure from these settings files, "
                             "the last one's value counting")
    parser.add_argument("--staging-ram", default="fakeram7_64x256", help="the top's staging RAM")
    parser.add_argument("--top-die-max", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a derivative's die bound, in place of the frozen die")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    targets = Targets(read_pending(args.pending))
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    tech_lef = platform / "asap7_tech_1x_201209.lef"
    inputs = [args.slice_def, args.slice_floorplan, args.slice_settings, args.top_def, args.top_floorplan,
              args.top_settings, args.slice_lef, str(tech_lef)] + (args.spine_settings or [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL inputs: {', '.join(missing)} missing")
        return 1

    try:
        slice_lines = run_floorplan_check(["--level", "hpt_slice", "--settings", args.slice_settings,
                                           "--floorplan", args.slice_floorplan, "--placed", args.slice_def])
        top_lines = run_floorplan_check(["--level", "hpt_top", "--settings", args.top_settings,
                                         "--floorplan", args.top_floorplan, "--placed", args.top_def,
                                         "--slice", args.slice_def, "--staging-ram", args.staging_ram]
                                        + (["--die-max"] + args.top_die_max if args.top_die_max else [])
                                        + ["--lef", args.slice_lef])
        sizes = check_floorplan.lef_sizes([str(path) for path in platform.glob("asap7sc7p5t_28_*_1x_*.lef")]
                                          + [str(path) for path in platform.glob("fake*.lef")] + [args.slice_lef])
        slice_design = check_floorplan.Def(args.slice_def)
        top = check_floorplan.Def(args.top_def)
        slice_wires = m6_signal_shapes(args.slice_def, tech_lef)
        top_wires = m6_signal_shapes(args.top_def, tech_lef)
    except (OSError, ValueError, AttributeError, KeyError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL inputs: cannot read them ({type(error).__name__}: {error})")
        return 1
    unknown = {v[0] for design in (slice_design, top) for v in design.components.values()} - set(sizes)
    if unknown:
        print(f"FAIL inputs: no LEF size for {sorted(unknown)[0]}")
        return 1

    # UTILIZATION
    utilization = core_utilization(slice_design, sizes)
    targets.judge("target_slice_utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{utilization:.2f}% of the routed core (cells, RAMs and taps, fill and decap left out), "
                  f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}% wanted")

    # Sign-off sets no target for the spine, so its figure is reported beside the floorplan's plan.
    if args.spine_settings:
        try:
            spine, west, east, outside = spine_utilization(top, sizes)
            planned = planned_setting(args.spine_settings, "SPINE_UTILIZATION")
        except (KeyError, ValueError, ZeroDivisionError) as error:
            targets.broken("spine_utilization", f"cannot measure it ({type(error).__name__}: {error})")
        else:
            if planned is None:
                targets.broken("spine_utilization", "no SPINE_UTILIZATION in the spine settings")
            elif not 0 < spine <= 100:
                targets.broken("spine_utilization", f"{spine:.2f}% between x {west:.3f} and {east:.3f} um, so the "
                                                    "slice columns were not found where the floorplan puts them")
            else:
                print(f"NOTE spine utilization: {spine:.2f}% of the routed core between the slice columns "
                      f"({west:.3f} to {east:.3f} um), cells, RAMs and taps, fill and decap left out; {outside} "
                      f"cells of the top lie outside it; the floorplan planned {planned}% with scan flops and growth")

    # OUTLINE
    outline = find(slice_lines, r"outline ([\d.]+) x ([\d.]+) um, height over width ([\d.]+), target ([\d.]+)")
    if len(outline) != 1:
        targets.broken("target_slice_outline", "no outline line from the floorplan check")
    else:
        ok, match = outline[0]
        targets.judge("target_slice_outline", ok, f"{match.group(1)} x {match.group(2)} um, 1:{match.group(3)}, "
                      f"1:{match.group(4)} within 1% wanted")

    # CHANNELS
    channels = find(top_lines, r"channel (\w+) north to south (-?[\d.]+) um, at most ([\d.]+)")
    if len(channels) != 2:
        targets.broken("target_channels", f"{len(channels)} channel lines from the floorplan check, 2 wanted")
    else:
        widest = max(float(match.group(2)) for _, match in channels)
        targets.judge("target_channels", all(ok for ok, _ in channels),
                      f"plain channels between the slices {', '.join(match.group(2) for _, match in channels)} um "
                      f"(west, east), at most {channels[0][1].group(3)} um wanted; widest {widest:.3f}")

    # SLVT SHARE
    for level, design in (("hpt_slice", slice_design), ("hpt_top", top)):
        slvt, cells = slvt_share(design, sizes)
        share = 100 * slvt / cells if cells else 100.0
        targets.judge(f"target_{level}_slvt", cells > 0 and share <= SLVT_MAX_PCT,
                      f"{slvt} SLVT of {cells} cells ({share:.1f}%) in the routed {level}, at most {SLVT_MAX_PCT:.0f}%")

    # SCAN CHAINS
    chain_lines = find(slice_lines + top_lines, r"chain (\d+): (\d+) flops, at most (\d+)")
    closed = {level: find(lines, r"(\d+) closed chains, (\d+) wanted")
              for level, lines in (("hpt_slice", slice_lines), ("hpt_top", top_lines))}
    on_chain = find(slice_lines + top_lines, r"(\d+) of (\d+) scan flops on a chain")
    broken = slice_chain_links(top)
    if any(len(found) != 1 for found in closed.values()) or len(on_chain) != 2 or not chain_lines:
        targets.broken("target_scan_chains", "chain lines missing from the floorplan check")
    else:
        slice_closed = int(closed["hpt_slice"][0][1].group(1))
        top_closed = int(closed["hpt_top"][0][1].group(1))
        linked = len(SLICES) - len(broken)
        total = slice_closed * linked + top_closed
        longest = max(int(match.group(2)) for _, match in chain_lines)
        ok = (all(found[0][0] for found in closed.values()) and all(good for good, _ in chain_lines)
              and all(good for good, _ in on_chain) and not broken and total == CHAINS)
        targets.judge("target_scan_chains", ok,
                      f"{total} chains ({slice_closed} in each of {linked} linked slices, {top_closed} in the spine), "
                      f"longest {longest} flops; {CHAINS} chains of at most {chain_lines[0][1].group(3)} wanted"
                      + (f"; not linked at the top: {', '.join(sum(broken.values(), [])[:4])}" if broken else ""))

    # RESERVED M6 BANDS
    reserved = find(slice_lines, r"(\d+) of (\d+) M6 tracks reserved \(([\d.]+)%\), one third wanted")
    heights = find(slice_lines, r"band ([\d.]+) to ([\d.]+) um: ([\d.]+) um tall, full width")
    blocked = find(top_lines, r"M6 blocked over (\d+) of (\d+) slice bands")
    supply = find(top_lines, r"(\d+) supply shapes of the top on M6 in the reserved bands")
    if len(reserved) != 1 or not heights or len(blocked) != 1 or len(supply) != 1:
        targets.broken("target_m6_bands", "band lines missing from the floorplan check")
    else:
        bands = slice_bands(slice_design)
        in_slice = sum(1 for box in slice_wires if any(inside(box, band) for band in bands))
        over = top_bands(top, sizes, slice_design)
        in_top = sum(1 for box in top_wires if any(inside(box, band) for band in over))
        ok = (reserved[0][0] and all(good for good, _ in heights) and blocked[0][0] and supply[0][0]
              and in_slice == 0 and in_top == 0)
        tallest = max(float(match.group(3)) for _, match in heights)
        targets.judge("target_m6_bands", ok,
                      f"{reserved[0][1].group(1)} of {reserved[0][1].group(2)} M6 tracks reserved "
                      f"({reserved[0][1].group(3)}%) in {len(heights)} bands up to {tallest:.3f} um, blocked at the "
                      f"top over {blocked[0][1].group(1)} of {blocked[0][1].group(2)}; routed M6 shapes in them: "
                      f"{in_slice} of the slice, {in_top} of the top; one third, bands of at most 10 um and none "
                      f"wanted")

    # OTHER FLOORPLAN ITEMS
    used = re.compile(r"(FAIL) (outline|channel|chain|\d+ closed chains|\d+ of \d+ scan flops|\d+ of \d+ M6 tracks"
                      r"|band |M6 blocked|\d+ supply shapes of the top on M6)")
    for level, lines in (("hpt_slice", slice_lines), ("hpt_top", top_lines)):
        for line in lines:
            if line.startswith("FAIL ") and not used.match(line):
                targets.judge(f"floorplan_{level}", False, line[5:])

    # JUDGED BY SIGN-OFF
    print("NOTE BIST cycles: the top's sign-off judges the bench figure bench_bist_cycles as a goal (at most 50,000)")
    print("NOTE skew at port registers: sign-off's check clocks judges the registers on port paths at every corner")

    stale = sorted(key for key in targets.pending if key.startswith("target_") and key not in targets.seen)
    for key in stale:
        targets.broken(key, "listed as pending, but no such target is measured")
    failed = sorted(set(targets.failed), key=targets.failed.index)
    print(f"targets: {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if targets.failed else 0


if __name__ == "__main__":
    sys.exit(main())
