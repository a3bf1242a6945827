import json
import math
import os
import re
import sys

SITE_W = 0.054
ROW_H = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016
GRID = 0.001


def setting(name, kind=float):
    return kind(os.environ[name])


def snap(value, step, mode="nearest"):
    units = value / step
    if mode == "up":
        units = math.ceil(units - 1e-9)
    elif mode == "down":
        units = math.floor(units + 1e-9)
    else:
        units = round(units)
    return round(units * step, 4)


def tcl_list(values):
    return "{" + " ".join(f"{v:.4f}" if isinstance(v, float) else str(v) for v in values) + "}"


# A RAM's pins are 0.024 um wide at its west edge, which MY turns to the east.
# Mirrored, a pin with an M5 track over it is entered by a via whose M4
# enclosure reaches the RAM's M4 supply bars, so the column moves east until
# its pins lie midway between two M5 tracks and are entered along M4.
RAM_PIN_WIDTH = 0.024


def mirrored_ram_x(core_x, width):
    centre = core_x + width - RAM_PIN_WIDTH / 2
    tracks = math.ceil((centre - M5_OFFSET) / M5_PITCH - 0.5 - 1e-9)
    return round(M5_OFFSET + (tracks + 0.5) * M5_PITCH - width + RAM_PIN_WIDTH / 2, 4)


# M6 BANDS AND STRAPS

# Strap pairs sit at (k + 1/2) * period, so no row is further than half a
# period from one, and the bands between them take one third of the M6 tracks
# of the whole height, symmetric about the middle.
def m6_plan(die_h, margin, reach):
    band_max = setting("M6_BAND_MAX")
    share = setting("M6_RESERVED_SHARE")
    # each rail's strap sits half a pair off the pair's centre
    offset = (setting("M6_STRAP_WIDTH") + setting("M6_STRAP_SPACING")) / 2
    groups = max(2, math.ceil(die_h / (2 * reach)))
    while die_h / groups / 2 + offset - margin > reach:
        groups += 1
    while True:
        period = die_h / groups
        tracks = math.floor((die_h - M6_OFFSET) / M6_PITCH) + 1
        reserved = math.ceil(tracks * share)
        per_band = math.ceil(reserved / (groups - 1))
        if per_band * M6_PITCH <= band_max:
            break
        groups += 1
    bands = []
    for k in range(1, groups):
        middle = k * period
        centre_track = round((middle - M6_OFFSET) / M6_PITCH)
        low_track = centre_track - per_band // 2
        # a band covers its tracks plus half a pitch on each side
        low = M6_OFFSET + low_track * M6_PITCH - M6_PITCH / 2
        high = low + per_band * M6_PITCH
        bands.append((round(low, 4), round(high, 4), low_track, per_band))
    straps = [round((k + 0.5) * period, 4) for k in range(groups)]
    return {
        "period": round(period, 4),
        "tracks": tracks,
        "reserved_tracks": per_band * (groups - 1),
        "bands": bands,
        "strap_centres": straps,
    }


# PINS

# one group a line of patterns, pins in pattern order, then bit order
def order_pins(ports, lines):
    groups = []
    taken = set()
    for line in lines:
        group = []
        for pattern in line.split():
            regex = re.compile(pattern)
            matched = sorted((p for p in ports if p not in taken and regex.fullmatch(p)), key=bit_key)
            taken.update(matched)
            group.extend(matched)
        if group:
            groups.append(group)
    left = [p for p in ports if p not in taken]
    if left:
        sys.exit(f"floorplan: ports match no pin group: {' '.join(left)}")
    return groups


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


# pins from north to south, centred in the band, groups gap_tracks apart
def spread_pins(groups, low, high, gap_tracks):
    count = sum(len(g) for g in groups)
    gaps = len(groups) - 1
    available = (high - low) / M4_PITCH
    step = math.floor((available - gaps * gap_tracks) / max(count - 1, 1))
    if step < 2:
        sys.exit(f"floorplan: {count} pins do not fit between {low} and {high}")
    step = min(step, setting("PIN_MAX_STEP_TRACKS", int))
    used = ((count - 1) * step + gaps * gap_tracks) * M4_PITCH
    y = snap((low + high + used) / 2, M4_PITCH, "down") + M4_OFFSET
    places = []
    for index, group in enumerate(groups):
        if index:
            y -= (gap_tracks - step) * M4_PITCH
        for pin in group:
            places.append((pin, round(y, 4)))
            y -= step * M4_PITCH
    return places, step


# SLICE

def slice_plan(design):
    util = setting("CORE_UTILIZATION") / 100
    tolerance = setting("UTILIZATION_TOLERANCE") / 100
    margin = setting("CORE_MARGIN")
    halo = setting("MACRO_HALO")
    reach = setting("STRAP_REACH")

    macros = [m for m in design["macros"] if m["master"] == os.environ["WAY_RAM_MASTER"]]
    if len(macros) != len(design["macros"]):
        sys.exit("floorplan: the slice holds macros other than its way RAMs")
    macro_area = sum(m["width"] * m["height"] for m in macros)

    # The outline was fixed at RTL freeze. The core must hold whole sites and
    # rows inside the margin.
    die_w = setting("DIE_WIDTH")
    die_h = setting("DIE_HEIGHT")
    core_w = snap(die_w - 2 * margin, SITE_W, "down")
    core_h = snap(die_h - 2 * margin, ROW_H, "down")
    if abs(core_w + 2 * margin - die_w) > 1e-6 or abs(core_h + 2 * margin - die_h) > 1e-6:
        sys.exit(f"floorplan: die {die_w} x {die_h} um leaves part of a site or row beside the core")
    core = (margin, margin, round(margin + core_w, 4), round(margin + core_h, 4))

    # utilization that the netlist gives in that outline: flops as scan flops,
    # plus growth from the clock tree, repair and taps
    layout_cells = design["scan_cell_area"] * (1 + setting("LAYOUT_GROWTH") / 100)
    need = (layout_cells + macro_area) / util
    cell_util = (layout_cells + macro_area) / (core_w * core_h)
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um, "
          f"utilization {100 * cell_util:.2f}% (netlist {100 * (design['cell_area'] + macro_area) / (core_w * core_h):.2f}%, "
          f"with scan flops and {setting('LAYOUT_GROWTH'):.0f}% growth), target {100 * util:.0f}%")
    if abs(cell_util - util) > tolerance:
        sys.exit(f"floorplan: utilization {100 * cell_util:.2f}% leaves {100 * util:.0f}% by more than "
                 f"{100 * tolerance:.0f} point")

    # two columns of way RAMs flush with the north edge of the core; a RAM's
    # pins lie on the M4 track grid only with its origin on a multiple of the
    # M4 pitch, so the origin is rounded down to one
    ways = sorted(macros, key=lambda m: m["name"])
    if len(ways) % 2:
        sys.exit("floorplan: the way RAMs do not split into two columns")
    per_column = len(ways) // 2
    places = []
    for index, macro in enumerate(ways):
        column = index // per_column
        row = index % per_column
        y = snap(core[3] - (row + 1) * macro["height"], M4_PITCH, "down")
        if column == 0:
            x, orient = mirrored_ram_x(core[0], macro["width"]), "MY"
        else:
            x, orient = snap(core[2] - macro["width"], GRID), "R0"
        places.append({"name": macro["name"], "x": x, "y": y, "orient": orient,
                       "width": macro["width"], "height": macro["height"]})
    column_bottom = min(p["y"] for p in places)
    channel = places[per_column]["x"] - (places[0]["x"] + places[0]["width"])

    # pins on the east edge of the band below the columns
    pin_low = core[1] + setting("PIN_EDGE_CLEARANCE")
    pin_high = column_bottom - halo - setting("PIN_EDGE_CLEARANCE")
    lines = [line for line in os.environ["PIN_ORDER"].splitlines() if line.strip()]
    groups = order_pins([p["name"] for p in design["ports"]], lines)
    pins, step = spread_pins(groups, pin_low, pin_high, setting("PIN_GROUP_GAP_TRACKS", int))

    pin_length = float(os.environ["PIN_SIZE"].split()[0])
    m6 = m6_plan(die_h, margin, reach)
    return {
        "level": "hpt_slice",
        "die": (0.0, 0.0, die_w, die_h),
        "core": core,
        "need_um2": round(need, 2),
        "cell_area_um2": round(design["cell_area"], 2),
        "scan_cell_area_um2": round(design["scan_cell_area"], 2),
        "layout_cell_area_um2": round(layout_cells, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization": round(cell_util, 4),
        "aspect": round(die_h / die_w, 4),
        "macros": places,
        "channel_um": round(channel, 3),
        "band_below_columns_um": round(column_bottom - core[1], 3),
        "pins": [{"name": n, "edge": "east", "layer": "M4", "x": round(die_w - pin_length / 2, 4), "y": y}
                 for n, y in pins],
        "pin_step_tracks": step,
        "m6": m6,
        "m6_keepouts": [(0.0, low, die_w, high) for low, high, _, _ in m6["bands"]],
    }


# TOP

def top_plan(design):
    halo = setting("MACRO_HALO")
    channel = setting("SLICE_CHANNEL")
    gap = setting("SLICE_SPINE_GAP")
    margin = setting("CORE_MARGIN")
    slice_master = os.environ["SLICE_MASTER"]
    ram_master = os.environ["STAGING_MASTER"]
    slices = sorted([m for m in design["macros"] if m["master"] == slice_master], key=lambda m: m["name"])
    rams = sorted([m for m in design["macros"] if m["master"] == ram_master], key=lambda m: m["name"])
    if len(slices) != 4 or len(rams) != 2:
        sys.exit(f"floorplan: expected 4 {slice_master} and 2 {ram_master}, found {len(slices)} and {len(rams)}")
    slice_w = slices[0]["width"]
    slice_h = slices[0]["height"]
    ram_w = rams[0]["width"]
    ram_h = rams[0]["height"]

    # The die was fixed at RTL freeze. Slices sit on multiples of 0.192 um in
    # y, the least common multiple of the M4 and M6 pitches, so the slice pins
    # and the reserved bands fall on the top's own tracks.
    die_w = setting("DIE_WIDTH")
    die_h = setting("DIE_HEIGHT")
    step_y = 0.192
    south_y = snap(margin, step_y, "up")
    north_y = snap(die_h - margin - slice_h, step_y, "down")
    if north_y - (south_y + slice_h) > channel:
        sys.exit(f"floorplan: the channel between north and south slices is over {channel} um")
    if north_y < south_y + slice_h:
        sys.exit("floorplan: the die is too low for two slices")

    # spine between the columns, one gap from each; its cells must fit at the
    # spine's utilization
    west_x = margin
    spine_h = die_h - 2 * margin
    ram_area = sum(r["width"] * r["height"] for r in rams)
    layout_cells = design["scan_cell_area"] * (1 + setting("LAYOUT_GROWTH") / 100)
    stack = os.environ.get("STAGING_COLUMN", "east")
    if stack == "middle":
        # A RAM column as tall as the die takes the utilization out of reach,
        # so the spine is as wide as its cells need at the density beside the
        # RAMs, and the die follows from it.
        density = setting("SPINE_CELL_DENSITY") / 100
        spine_x0 = snap(west_x + slice_w + gap, SITE_W * 8, "up")
        spine_x1 = round(spine_x0 + snap((layout_cells / density + ram_area) / spine_h, SITE_W * 8, "up"), 4)
        east_x = snap(spine_x1 + gap, SITE_W, "up")
        die_w = round(east_x + slice_w + margin, 4)
    else:
        east_x = snap(die_w - margin - slice_w, SITE_W, "down")
        spine_x0 = snap(west_x + slice_w + gap, SITE_W * 8, "up")
        spine_x1 = snap(east_x - gap, SITE_W * 8, "down")
    spine_w = spine_x1 - spine_x0
    by_area = (layout_cells + ram_area) / (setting("SPINE_UTILIZATION") / 100) / spine_h
    by_macros = setting("SPINE_WIDTH")
    spine_util = (layout_cells + ram_area) / (spine_w * spine_h)
    beside_density = layout_cells / (spine_w * spine_h - ram_area)
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, spine {spine_w:.3f} um wide, "
          f"utilization {100 * spine_util:.2f}% with scan flops and growth, "
          f"{100 * beside_density:.2f}% of the area beside the RAMs")
    if stack != "middle" and spine_w < max(by_area, by_macros):
        sys.exit(f"floorplan: the spine is {spine_w:.3f} um wide, its cells need {by_area:.3f} um "
                 f"and its RAM stack {by_macros:.3f} um")
    core = (margin, margin, round(die_w - margin, 4), round(margin + snap(die_h - 2 * margin, ROW_H, "down"), 4))

    # Slices in name order fill the west column north then south, then the
    # east column, so slice n stays next to channel n's spine logic.
    orients = os.environ["SLICE_ORIENTS"].split()
    places = []
    for index, piece in enumerate(slices):
        column = index // 2
        x = west_x if column == 0 else east_x
        y = north_y if index % 2 == 0 else south_y
        places.append({"name": piece["name"], "x": round(x, 4), "y": round(y, 4), "orient": orients[column],
                       "width": slice_w, "height": slice_h, "master": slice_master})

    # staging RAMs stacked about the middle, against the east slices or in a
    # column in the middle of the spine, pins west; their origins sit on
    # multiples of the M4 pitch, as the way RAMs' do, so their pins lie on
    # the M4 tracks. The RAMs' M4 obstruction covers
    # their pins, so abutted RAMs leave a wire into the lowest pins of the
    # upper one too close to the lower one: the stack keeps both halos apart.
    if stack == "middle":
        share = setting("STAGING_WEST_SHARE") / 100
        ram_x = snap(spine_x0 + halo + share * (spine_w - ram_w - 2 * halo), SITE_W, "down")
    else:
        ram_x = snap(spine_x1 - halo - ram_w, SITE_W, "down")
    ram_gap = snap(2 * halo, M4_PITCH, "up")
    ram_y0 = snap((die_h - len(rams) * ram_h - (len(rams) - 1) * ram_gap) / 2, M4_PITCH)
    for index, ram in enumerate(rams):
        places.append({"name": ram["name"], "x": ram_x, "y": round(ram_y0 + index * (ram_h + ram_gap), 4),
                       "orient": "R0", "width": ram_w, "height": ram_h, "master": ram_master})

    # the slices' reserved bands, mirrored with the slice where it is flipped
    keepouts = []
    with open(os.environ["SLICE_PLAN"]) as handle:
        slice_plan = json.load(handle)
    for place in places[:4]:
        for x1, y1, x2, y2 in slice_plan["m6_keepouts"]:
            if place["orient"] == "MY":
                x1, x2 = slice_w - x2, slice_w - x1
            x1, x2 = place["x"] + x1, place["x"] + x2
            # A band runs on to the die edge beside its slice, so the chip's
            # router can enter it from outside.
            if x1 - margin < 1e-6:
                x1 = 0.0
            if die_w - margin - x2 < 1e-6:
                x2 = die_w
            keepouts.append((round(x1, 4), round(place["y"] + y1, 4), round(x2, 4), round(place["y"] + y2, 4)))

    north = [p["name"] for p in design["ports"] if re.fullmatch(os.environ["NORTH_PINS"], p["name"])]
    south = [p["name"] for p in design["ports"] if p["name"] not in north]
    return {
        "level": "hpt_top",
        "die": (0.0, 0.0, die_w, die_h),
        "core": core,
        "macros": places,
        "spine": (spine_x0, spine_x1),
        "spine_width_by_area_um": round(by_area, 2),
        "spine_utilization": round(spine_util, 4),
        "spine_width_set_um": round(by_macros, 2),
        "staging_column": stack,
        "spine_density_beside_rams": round(beside_density, 4),
        "channels_um": {
            "west_to_spine": round(spine_x0 - (west_x + slice_w), 4),
            "spine_to_east": round(east_x - spine_x1, 4),
            "south_to_north": round(north_y - (south_y + slice_h), 4),
        },
        "m6_keepouts": keepouts,
        "north_pins": north,
        "south_pins": south,
        "cell_area_um2": round(design["cell_area"], 2),
    }


def write_tcl(plan, path):
    lines = []
    lines.append(f"set plan_die {tcl_list(plan['die'])}")
    lines.append(f"set plan_core {tcl_list(plan['core'])}")
    lines.append("set plan_macros {")
    for m in plan["macros"]:
        lines.append(f"  {{{m['name']} {m['x']:.4f} {m['y']:.4f} {m['orient']}}}")
    lines.append("}")
    lines.append("set plan_keepouts {")
    for box in plan["m6_keepouts"]:
        lines.append(f"  {tcl_list(box)}")
    lines.append("}")
    if "m6" in plan:
        lines.append(f"set plan_strap_period {plan['m6']['period']:.4f}")
        lines.append(f"set plan_strap_centres {tcl_list(plan['m6']['strap_centres'])}")
    if "pins" in plan:
        lines.append("set plan_pins {")
        for p in plan["pins"]:
            lines.append(f"  {{{p['name']} {p['layer']} {p['x']:.4f} {p['y']:.4f}}}")
        lines.append("}")
    if "north_pins" in plan:
        lines.append(f"set plan_north_pins {{{' '.join(plan['north_pins'])}}}")
        lines.append(f"set plan_south_pins {{{' '.join(plan['south_pins'])}}}")
        lines.append(f"set plan_spine {tcl_list(plan['spine'])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    design_path, tcl_path, json_path = sys.argv[1:4]
    with open(design_path) as handle:
        design = json.load(handle)
    if design["level"] == "hpt_slice":
        plan = slice_plan(design)
    else:
        plan = top_plan(design)
    write_tcl(plan, tcl_path)
    with open(json_path, "w") as handle:
        json.dump(plan, handle, indent=1)


if __name__ == "__main__":
    main()
