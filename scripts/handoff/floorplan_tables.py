import argparse
import hashlib
import json
import os
import re
import sys

# PIN GROUPS
# edge wanted, group, port pattern as the table shows it, port regex
GROUPS = [
    ("north", "snoop, channel 0", "snoop0_*", r"snoop0_(valid|addr\[\d+\])"),
    ("north", "snoop, channel 1", "snoop1_*", r"snoop1_(valid|addr\[\d+\])"),
    ("north", "snoop, channel 2", "snoop2_*", r"snoop2_(valid|addr\[\d+\])"),
    ("north", "snoop, channel 3", "snoop3_*", r"snoop3_(valid|addr\[\d+\])"),
    ("south", "AXI write address", "axi_aw*", r"axi_aw[a-z]+(\[\d+\])?"),
    ("south", "AXI write data", "axi_w*", r"axi_w[a-z]+(\[\d+\])?"),
    ("south", "AXI write response", "axi_b*", r"axi_b[a-z]+(\[\d+\])?"),
    ("south", "register ring in", "ring_in_*", r"ring_in_[a-z]+(\[\d+\])?"),
    ("south", "register ring out", "ring_out_*", r"ring_out_[a-z]+(\[\d+\])?"),
    ("south", "scan control", "scan_en, scan_mode", r"scan_(en|mode)"),
    ("south", "scan in", "scan_in[19:0]", r"scan_in\[\d+\]"),
    ("south", "scan out", "scan_out[19:0]", r"scan_out\[\d+\]"),
    ("south", "BIST", "bist_*", r"bist_(mode|start|done|fail)"),
    ("south", "clocks and resets", "clk, rst_n, ring_clk, ring_rst_n", r"(ring_)?(clk|rst_n)"),
]

# pins listed one by one, in this order
SINGLE = ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "scan_mode",
          "bist_mode", "bist_start", "bist_done", "bist_fail"]

EDGES = ["north", "south", "east", "west"]
SIGNAL_LAYERS = ["M4", "M5", "M6", "M7"]
BAND_LAYER = "M6"


def fail(message):
    sys.exit(f"floorplan_tables: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
    with open(path) as handle:
        return handle.read()


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def um(value, units):
    return int(value) / units


def fmt(value):
    return f"{value:.3f}"


def place(box, origin, orient):
    """Shape of a pin or via relative to its origin, turned and moved into the die."""
    x1, y1, x2, y2 = box
    turns = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }
    if orient not in turns:
        fail(f"unknown orientation {orient}")
    a, b, c, d = turns[orient]
    return (origin[0] + a, origin[1] + b, origin[0] + c, origin[1] + d)


# DEF READING

def read_pins(text, units, path):
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", section(text, "PINS", path), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        shapes = []
        for port in re.split(r"\+ PORT", body)[1:] or [body]:
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not where:
                fail(f"pin {name} in {path} is not placed")
            origin = (um(where.group(1), units), um(where.group(2), units))
            shape = r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
            for layer, *corner in re.findall(shape, port):
                box = tuple(um(v, units) for v in corner)
                shapes.append((layer, place(box, origin, where.group(3))))
        if not shapes:
            fail(f"pin {name} in {path} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return pins


def read_vias(text, units):
    """Box of each DEF via on each metal layer, relative to the via's centre."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;\s*$(.*?)^END VIAS", text, re.M | re.S)
    if not match:
        return vias
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", match.group(1), re.M | re.S):
        layers = {}
        for layer, *corner in re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            box = tuple(um(v, units) for v in corner)
            old = layers.get(layer, box)
            layers[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if rule:
            cut = [um(v, units) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
            spacing = [um(v, units) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
            enclosure = [um(v, units) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, cols = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
            half_w = (cols * cut[0] + (cols - 1) * spacing[0]) / 2
            half_h = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
            for layer, (ex, ey) in ((rule.group(1), enclosure[0:2]), (rule.group(2), enclosure[2:4])):
                layers[layer] = (-half_w - ex, -half_h - ey, half_w + ex, half_h + ey)
        if not layers:
            fail(f"via {name} has neither shapes nor a via rule")
        vias[name] = layers
    return vias


def via_box(name, vias, layer):
    """Box of a via on one layer, a point for the kit's own vias (VIAmn joins Mm and Mn)."""
    if name in vias:
        return vias[name].get(layer)
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        fail(f"via {name} is neither defined in the DEF nor one of the kit's VIAmn")
    if layer in (f"M{match.group(1)}", f"M{match.group(2)}"):
        return (0.0, 0.0, 0.0, 0.0)
    return None


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routed_shapes(body, layer, vias, units, special):
    """Boxes on one layer of a net's routing statements, wires by their centre line."""
    boxes = []
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", body)[1:]:
        head = re.match(r"\s*(M\d|Pad)\s+(\d+\s+)?", statement)
        if not head:
            continue
        wire_layer = head.group(1)
        width = um(head.group(2), units) if special and head.group(2) else 0.0
        rest = statement[head.end():]
        points = []
        last = None
        for match in POINT.finditer(rest):
            x = last[0] if match.group(1) == "*" else um(match.group(1), units)
            y = last[1] if match.group(2) == "*" else um(match.group(2), units)
            last = (x, y)
            points.append(last)
        if not points:
            continue
        if wire_layer == layer:
            patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
            if patch:
                box = tuple(um(v, units) for v in patch.groups())
                boxes.append(place(box, points[0], "N"))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*$", rest.strip())
        if via and via.group(1) not in ("RECT", "TAPER", "STYLE", "MASK", "VIRTUAL"):
            box = via_box(via.group(1), vias, layer)
            if box is not None:
                boxes.append(place(box, points[-1], "N"))
    return boxes


def layer_shapes(text, layer, vias, units, path):
    boxes = []
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, name, path), re.M | re.S):
            if match.group(1) in ("VDD", "VSS") and not special:
                continue
            boxes.extend(routed_shapes(match.group(2), layer, vias, units, special))
    return boxes


# PIN TABLES

def edge_of(box, die):
    x1, y1, x2, y2 = box
    if y2 >= die[3] - 1e-6:
        return "north"
    if y1 <= die[1] + 1e-6:
        return "south"
    if x2 >= die[2] - 1e-6:
        return "east"
    if x1 <= die[0] + 1e-6:
        return "west"
    return None


def centre_x(box):
    return (box[0] + box[2]) / 2


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def pin_tables(pins, die, plan, source):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not signal:
        fail("the DEF has no signal pins")
    if not supply:
        fail("the DEF has no supply pins")

    # every signal pin in exactly one group, every group present
    members = {group: [] for _, group, _, _ in GROUPS}
    for name in signal:
        found = [group for _, group, _, regex in GROUPS if re.fullmatch(regex, name)]
        if len(found) != 1:
            fail(f"pin {name} falls in {len(found)} pin groups, one wanted")
        members[found[0]].append(name)
    for edge, group, pattern, _ in GROUPS:
        if not members[group]:
            fail(f"pin group '{group}' ({pattern}) has no pin in {source}")

    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, one wanted")
        layer, box = pin["shapes"][0]
        pin["layer"] = layer
        pin["box"] = box
        pin["edge"] = edge_of(box, die)
        if pin["edge"] is None:
            fail(f"pin {name} at {fmt(box[0])}, {fmt(box[1])} lies on no die edge")

    # the plan's sides against the routed layout
    planned = {name: "north" for name in plan["north_pins"]}
    planned.update({name: "south" for name in plan["south_pins"]})
    if set(planned) != set(signal):
        missing = sorted(set(planned) - set(signal))
        extra = sorted(set(signal) - set(planned))
        fail(f"the plan and the DEF disagree on the pins (missing from the DEF: {' '.join(missing[:8]) or 'none'}; "
             f"not in the plan: {' '.join(extra[:8]) or 'none'})")

    layers = sorted({pin["layer"] for pin in signal.values()}, key=SIGNAL_LAYERS.index)
    lines = []

    # EDGES
    header = ["Edge", "Pins"] + [f"On {layer}" for layer in layers] + ["x or y range (um)"]
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in signal.values() if pin["edge"] == edge]
        counts = [sum(1 for pin in on_edge if pin["layer"] == layer) for layer in layers]
        if not on_edge:
            span = "none"
        elif edge in ("north", "south"):
            xs = [centre_x(p["box"]) for p in on_edge]
            span = f"x {fmt(min(xs))} to {fmt(max(xs))}"
        else:
            ys = [(p["box"][1] + p["box"][3]) / 2 for p in on_edge]
            span = f"y {fmt(min(ys))} to {fmt(max(ys))}"
        rows.append([edge, len(on_edge)] + counts + [span])
    totals = [sum(1 for p in signal.values() if p["layer"] == layer) for layer in layers]
    rows.append(["all", len(signal)] + totals + [""])
    lines += list_table("Signal pins by edge", header, rows)
    lines.append("")

    # GROUPS
    header = ["Edge", "Group", "Ports", "Pins", "In", "Out"] + [f"On {layer}" for layer in layers] + ["x range (um)"]
    rows = []
    for wanted, group, pattern, _ in GROUPS:
        names = members[group]
        edges = sorted({signal[name]["edge"] for name in names}, key=EDGES.index)
        xs = [centre_x(signal[name]["box"]) for name in names]
        rows.append([", ".join(edges), group, f"``{pattern}``" if "," not in pattern else
                     ", ".join(f"``{part.strip()}``" for part in pattern.split(",")),
                     len(names),
                     sum(1 for name in names if signal[name]["direction"] == "INPUT"),
                     sum(1 for name in names if signal[name]["direction"] == "OUTPUT")]
                    + [sum(1 for name in names if signal[name]["layer"] == layer) for layer in layers]
                    + [f"{fmt(min(xs))} to {fmt(max(xs))}"])
    lines += list_table("Signal pins by group", header, rows)
    lines.append("")

    # SINGLE PINS
    header = ["Pin", "Direction", "Edge", "Layer", "x (um)"]
    rows = []
    for name in SINGLE:
        if name not in signal:
            fail(f"pin {name} is missing from {source}")
        pin = signal[name]
        rows.append([f"``{name}``", pin["direction"].lower(), pin["edge"], pin["layer"], fmt(centre_x(pin["box"]))])
    lines += list_table("Clock, reset, scan control and BIST pins", header, rows)
    lines.append("")

    # PIN SHAPES
    sizes = {}
    for pin in signal.values():
        x1, y1, x2, y2 = pin["box"]
        sizes.setdefault(pin["layer"], set()).add((round(x2 - x1, 3), round(y2 - y1, 3)))
    described = []
    for layer in layers:
        shapes = sorted(sizes[layer])
        described.append(f"{layer} pins are " + " or ".join(f"{fmt(w)} x {fmt(h)} um" for w, h in shapes))
    lines.append("Every signal pin touches its die edge. " + ", and ".join(described) + ".")
    lines.append("")

    # SUPPLY PINS
    header = ["Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"]
    rows = []
    for net in sorted(supply):
        by_layer = {}
        for layer, box in supply[net]["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer, key=lambda name: -int(name[1:]) if name[1:].isdigit() else 0):
            boxes = by_layer[layer]
            upright = all(b[3] - b[1] > b[2] - b[0] for b in boxes)
            if upright:
                centres = sorted(round(centre_x(b), 4) for b in boxes)
                widths = {round(b[2] - b[0], 3) for b in boxes}
                extent = f"y {fmt(min(b[1] for b in boxes))} to {fmt(max(b[3] for b in boxes))}"
                axis = "x"
            else:
                centres = sorted(round((b[1] + b[3]) / 2, 4) for b in boxes)
                widths = {round(b[3] - b[1], 3) for b in boxes}
                extent = f"x {fmt(min(b[0] for b in boxes))} to {fmt(max(b[2] for b in boxes))}"
                axis = "y"
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            rows.append([net, layer, len(boxes), "upright" if upright else "across",
                         ", ".join(fmt(w) for w in sorted(widths)),
                         ", ".join(fmt(s) for s in sorted(steps)) or "",
                         f"{axis} {fmt(centres[0])} to {fmt(centres[-1])}", extent])
    lines += list_table("Supply pins", header, rows)
    return lines, len(signal)


# M6 BANDS

def band_tables(text, units, die, top_plan, slice_plan, source):
    components = section(text, "COMPONENTS", source)
    tracks = re.search(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % BAND_LAYER, text, re.M)
    if not tracks:
        fail(f"{source} has no horizontal {BAND_LAYER} tracks")
    first, count, step = um(tracks.group(1), units), int(tracks.group(2)), um(tracks.group(3), units)
    track_ys = [first + index * step for index in range(count)]

    blockages = [tuple(um(v, units) for v in box) for box in re.findall(
        r"- LAYER %s .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % BAND_LAYER,
        section(text, "BLOCKAGES", source))]

    slice_bands = slice_plan.get("m6_keepouts")
    if not slice_bands:
        fail("the slice plan has no reserved M6 bands")
    slice_w = slice_plan["die"][2]
    slices = [m for m in top_plan["macros"] if m.get("master") == slice_plan["level"]]
    if len(slices) != 4:
        fail(f"the top plan places {len(slices)} slices, four wanted")

    vias = read_vias(text, units)
    routed = layer_shapes(text, BAND_LAYER, vias, units, source)

    placed = []
    band_rows = []
    reserved_total = 0
    for piece in sorted(slices, key=lambda m: m["name"]):
        found = re.search(r"^\s*- %s %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" %
                          (re.escape(piece["name"]), re.escape(piece["master"])), components, re.M)
        if not found:
            fail(f"slice {piece['name']} is not placed in {source}")
        x, y = um(found.group(1), units), um(found.group(2), units)
        orient = found.group(3)
        wanted = {"R0": "N", "MY": "FN"}[piece["orient"]]
        if abs(x - piece["x"]) > 1e-3 or abs(y - piece["y"]) > 1e-3 or orient != wanted:
            fail(f"slice {piece['name']} sits at {x}, {y} {orient} in the DEF and at {piece['x']}, {piece['y']} "
                 f"{piece['orient']} in the plan")
        outer_west = x < die[2] / 2
        placed.append([f"``{piece['name']}``", piece["orient"], f"{fmt(x)}, {fmt(y)}",
                       f"{fmt(x)} to {fmt(x + piece['width'])}", f"{fmt(y)} to {fmt(y + piece['height'])}",
                       "west" if outer_west else "east"])

        inside_slice = [t for t in track_ys if y < t < y + piece["height"]]
        reserved = 0
        for index, (bx1, by1, bx2, by2) in enumerate(sorted(slice_bands, key=lambda b: b[1])):
            if piece["orient"] == "MY":
                bx1, bx2 = slice_w - bx2, slice_w - bx1
            low, high = y + by1, y + by2
            blocked = [b for b in blockages if b[1] <= low + 1e-3 and b[3] >= high - 1e-3
                       and b[0] <= max(x + bx1, x) + 1e-3 and b[2] >= min(x + bx2, x + piece["width"]) - 1e-3]
            if not blocked:
                fail(f"band {index} of {piece['name']} (y {fmt(low)} to {fmt(high)}) is not blocked on "
                     f"{BAND_LAYER} in {source}")
            box = blocked[0]
            inside = [t for t in track_ys if low < t < high]
            if not inside:
                fail(f"band {index} of {piece['name']} holds no {BAND_LAYER} track")
            reserved += len(inside)
            # from the die edge beside the slice to its spine side
            reach = (die[0], low, box[2], high) if outer_west else (box[0], low, die[2], high)
            intruding = sum(1 for s in routed if s[0] <= reach[2] and s[2] >= reach[0]
                            and s[1] < reach[3] - 1e-6 and s[3] > reach[1] + 1e-6)
            band_rows.append([f"``{piece['name']}``", index, f"{fmt(box[0])} to {fmt(box[2])}",
                              f"{fmt(low)} to {fmt(high)}", fmt(high - low), len(inside),
                              f"{fmt(inside[0])} to {fmt(inside[-1])}", intruding])
        reserved_total += reserved
        placed[-1].append(f"{reserved} of {len(inside_slice)} ({100 * reserved / len(inside_slice):.1f}%)")

    lines = []
    header = ["Slice", "Orientation", "Origin (um)", "x (um)", "y (um)", "Die edge beside it",
              f"Top's {BAND_LAYER} tracks reserved"]
    lines += list_table("Slices in the top", header, placed)
    lines.append("")
    header = ["Slice", "Band", "x (um)", "y (um)", "Height (um)", "Tracks", "Track centres, y (um)",
              f"Top's routed {BAND_LAYER} inside"]
    lines += list_table(f"Reserved {BAND_LAYER} bands in the top's frame", header, band_rows)
    lines.append("")
    lines.append(f"Tracks are the top's horizontal {BAND_LAYER} tracks, {fmt(step)} um apart from y = {fmt(first)}, "
                 f"whose centre lies inside the band. The last column counts the top's {BAND_LAYER} wires, "
                 f"via landings and supply shapes that reach into the band between the die edge beside the slice "
                 f"and the slice's spine side. The {len(band_rows)} bands reserve {reserved_total} tracks in all.")
    return lines, len(band_rows), len(placed)


# OUTPUT

def write(path, head, lines):
    text = "\n".join(head + [""] + lines) + "\n"
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top-plan", required=True)
    parser.add_argument("--slice-plan", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--bands", required=True)
    args = parser.parse_args()

    text = read(args.def_path)
    try:
        top_plan = json.loads(read(args.top_plan))
        slice_plan = json.loads(read(args.slice_plan))
    except json.JSONDecodeError as error:
        fail(f"a plan does not parse: {error}")
    if top_plan.get("level") != "hpt_top" or slice_plan.get("level") != "hpt_slice":
        fail("--top-plan must be the plan of hpt_top and --slice-plan that of hpt_slice")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and design):
        fail(f"{args.def_path} lacks its units, die area or design name")
    if design.group(1) != "hpt_top":
        fail(f"{args.def_path} holds {design.group(1)}, hpt_top wanted")
    units = int(units.group(1))
    die = tuple(um(v, units) for v in die.groups())
    if any(abs(a - b) > 1e-3 for a, b in zip(die, top_plan["die"])):
        fail(f"the DEF's die {die} differs from the plan's {top_plan['die']}")

    digest = hashlib.sha256(text.encode()).hexdigest()[:12]
    inputs = f"{args.def_path} (sha256 {digest}), {args.top_plan} and {args.slice_plan}"
    head = [f".. Generated by scripts/handoff/floorplan_tables.py (make floorplan_tables) from",
            f"   {inputs}. Do not edit."]

    pins, pin_count = pin_tables(read_pins(text, units, args.def_path), die, top_plan, args.def_path)
    bands, band_count, slice_count = band_tables(text, units, die, top_plan, slice_plan, args.def_path)
    write(args.pins, head, [f"Die {fmt(die[2] - die[0])} x {fmt(die[3] - die[1])} um, origin at its "
                            f"south-west corner, {pin_count} signal pins.", ""] + pins)
    write(args.bands, head, bands)
    print(f"floorplan_tables: {pin_count} signal pins to {args.pins}, {band_count} bands over "
          f"{slice_count} slices to {args.bands}")


if __name__ == "__main__":
    main()
