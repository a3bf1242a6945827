#!/usr/bin/env python3
import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from flat_timing import corner_libs  # noqa: E402

LEVELS = ("hpt_slice", "hpt_top")
MODES = ("func", "bist", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
WAY_RAM = "fakeregfile_128x64"
STAGING_RAM = "fakeram7_64x256"
SLICE = "hpt_slice"
WRITE_PINS = {"wen_in", "waddr_in", "wdata_in", "wmask_in"}
READ_PINS = {"ren_in", "raddr_in"}
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [f"{WAY_RAM}.lef", f"{STAGING_RAM}.lef"]


class Failure(Exception):
    pass


def need(path, what):
    if not path.is_file():
        raise Failure(f"{path} missing ({what})")
    return path


# INPUTS
def read_report(run):
    path = need(run / "report.json", "the sign-off report")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} cannot be read as a sign-off report: {error}")
    wanted = [f"setup_slack_{mode}_SS_ns" for mode in MODES] + [f"hold_slack_{mode}_FF_ns" for mode in MODES]
    missing = [key for key in wanted + ["placed_cells", "synth_cells"] if key not in figures]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    return report


def read_plan_sizes(plan):
    tables = []
    for line in need(plan, "the plan's sizes").read_text().splitlines():
        if line.startswith(".. list-table::"):
            tables.append([])
        elif line.startswith("   * - ") and tables:
            tables[-1].append([line[7:].strip()])
        elif line.startswith("     - ") and tables and tables[-1]:
            tables[-1][-1].append(line[7:].strip())
    rows = next((table for table in tables if table and "Cells (first synthesis)" in table[0]), None)
    if rows is None:
        raise Failure(f"{plan} has no table with a column 'Cells (first synthesis)'")
    column = rows[0].index("Cells (first synthesis)")
    sizes = {}
    for key, label in (("slice", "hpt_slice"), ("spine", "spine"), ("whole", "whole design")):
        row = next((row for row in rows[1:] if label in row[0]), None)
        number = re.search(r"[\d,]+", row[column]) if row and len(row) > column else None
        if not number:
            raise Failure(f"{plan}: the sizes table has no cell count for '{label}'")
        sizes[key] = (int(number.group().replace(",", "")), row[column].split(" (")[0])
    return sizes


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in need(path, "cell classes").read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
    return classes


def placed_cells(def_path, classes):
    counts = {"logic": 0, "tap": 0, "fill": 0, "macro": 0}
    declared = None
    found = 0
    inside = False
    with open(need(def_path, "the routed layout")) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            found += 1
            kind = classes.get(match.group(2))
            if kind is None:
                raise Failure(f"{def_path}: {match.group(1)} is a {match.group(2)}, which no LEF read here defines")
            if kind.startswith("BLOCK"):
                counts["macro"] += 1
            elif kind == "CORE WELLTAP":
                counts["tap"] += 1
            elif kind == "CORE SPACER":
                counts["fill"] += 1
            else:
                counts["logic"] += 1
    if declared is None or found != declared:
        raise Failure(f"{def_path}: COMPONENTS declares {declared} and {found} were read")
    return counts


# SESSIONS
def run_session(job, timeout):
    reports = job["reports"]
    reports.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, **{f"PATHS_{key}": value for key, value in job["env"].items()})
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(pathlib.Path(__file__).with_name("worst_paths.tcl"))]
    log = reports / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    return job, status, log


def parse_table(path, count):
    lists = {"worst": [], "from_ram": [], "to_ram": []}
    worst = None
    for number, line in enumerate(need(path, "the session's paths").read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("path", "point", "macro") and (len(fields) < 3 or fields[1] not in lists):
                raise ValueError("no known list")
            paths = lists.get(fields[1], []) if len(fields) > 1 else []
            if fields[0] == "path" and len(fields) == 9:
                paths.append({"rank": int(fields[2]), "slack": float(fields[3]), "role": fields[4],
                              "start": fields[5], "end": fields[6], "launch": fields[7], "capture": fields[8],
                              "points": [], "macros": []})
                if paths[-1]["rank"] != len(paths):
                    raise ValueError("ranks out of order")
            elif fields[0] == "point" and len(fields) == 8 and paths and int(fields[2]) == len(paths):
                paths[-1]["points"].append({"pin": fields[3], "cell": fields[4], "direction": fields[5],
                                            "edge": fields[6], "arrival": float(fields[7])})
            elif fields[0] == "macro" and len(fields) == 8 and paths and int(fields[2]) == len(paths):
                if fields[3] not in ("delay", "check"):
                    raise ValueError(f"unknown RAM arc {fields[3]}")
                paths[-1]["macros"].append({"kind": fields[3], "from": fields[4], "to": fields[5],
                                            "derated": float(fields[6]), "raw": float(fields[7])})
            elif fields[0] == "worst" and len(fields) == 3:
                worst = float(fields[2])
            else:
                raise ValueError("unexpected fields")
        except ValueError as error:
            raise Failure(f"{path}:{number}: cannot parse '{line}' ({error})")
    listed = [entry for paths in lists.values() for entry in paths]
    if (worst is None or not lists["worst"] or len(lists["worst"]) > count
            or any(not entry["points"] for entry in listed)):
        raise Failure(f"{path}: incomplete ({len(lists['worst'])} worst paths, "
                      f"worst slack {'found' if worst is not None else 'missing'})")
    return lists, worst


# CLASSES
def split_pin(point):
    if point["cell"] == "port":
        return "", point["pin"]
    instance, _, pin = point["pin"].rpartition("/")
    return instance, pin


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def block(instance, level):
    head, dot, _ = instance.rpartition(".")
    return head if dot else level


def classify(path):
    first, last = path["points"][0], path["points"][-1]
    start_pin = split_pin(first)[1]
    end_instance, end_pin = split_pin(last)
    cells = {point["cell"] for point in path["points"]}
    scan = ((last["cell"] not in ("port", SLICE) and (end_pin == "SI" or end_instance.endswith("_lockup")))
            or (last["cell"] in ("port", SLICE) and bus(end_pin) in ("scan_out", "scan_in"))
            or (first["cell"] in ("port", SLICE) and bus(start_pin) in ("scan_in", "scan_out")))
    if scan:
        return "scan"
    if "-" not in (path["launch"], path["capture"]) and path["launch"] != path["capture"]:
        return "ring crossing"
    if last["cell"] == WAY_RAM and bus(end_pin) in WRITE_PINS:
        return "other" if ".u_way.test_" in path["start"] else "S4 loop"
    if first["cell"] == WAY_RAM or (last["cell"] == WAY_RAM and bus(end_pin) in READ_PINS):
        return "way RAM read"
    if STAGING_RAM in cells:
        return "staging RAM"
    if SLICE in cells or (path["level"] == SLICE and "port" in (first["cell"], last["cell"])):
        return "slice port"
    return "other"


def path_ends(path):
    ends = []
    for point in (path["points"][0], path["points"][-1]):
        instance, pin = split_pin(point)
        if point["cell"] == "port":
            ends.append(f"port {pin}")
        elif point["cell"] in (WAY_RAM, STAGING_RAM, SLICE):
            ends.append(f"{instance} ({pin})")
        else:
            ends.append(block(instance, path["level"]))
    if ".u_way.test_" in path["start"] and path["points"][-1]["cell"] == WAY_RAM:
        ends[0] += " (BIST collar)"
    return ends


def through(path):
    start, end = path_ends(path)
    middle = [point["pin"] for point in path["points"][1:-1] if point["cell"] in (WAY_RAM, STAGING_RAM, SLICE)]
    cells = sum(1 for point in path["points"][1:] if point["direction"] == "output" and point["cell"] != "port")
    return " to ".join([start] + middle + [end]) + f", {cells} cell{'' if cells == 1 else 's'}"


def derate_share(path, side):
    share = 0.0
    for arc in path["macros"]:
        if arc["kind"] == "check" or side == "max":
            share += arc["derated"] - arc["raw"]
        else:
            share += arc["raw"] - arc["derated"]
    return share


# TABLES
def text_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headers, ["-" * width for width in widths]] + rows]
    return "\n".join(lines)


def rst_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0] if str(row[0]) else '..'}")
        lines.extend(f"     - {cell if str(cell) else '..'}" for cell in row[1:])
    return "\n".join(lines)


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="names the worst setup and hold paths of each level in every "
                                     "mode from its whole sign-off run")
    parser.add_argument("--slice-run", required=True, help="sign-off output folder of the slice")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--slice-views", required=True, help="the slice's LEF and Liberty views, as the top's run read them")
    parser.add_argument("--platform", required=True, help="the kit's platform folder (lib/NLDM, lef)")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        return report(args)
    except Failure as error:
        print(f"worst_paths: {error}")
        return 1


def report(args):
    out = pathlib.Path(args.out)
    levels = args.levels.split(",")
    modes = args.modes.split(",")
    if set(levels) - set(LEVELS) or set(modes) - set(MODES):
        raise Failure(f"levels must come from {', '.join(LEVELS)} and modes from {', '.join(MODES)}")
    runs = {"hpt_slice": pathlib.Path(args.slice_run), "hpt_top": pathlib.Path(args.top_run)}
    platform = pathlib.Path(args.platform)
    views = pathlib.Path(args.slice_views)

    # INPUTS
    for level in levels:
        if not runs[level].is_dir():
            raise Failure(f"{runs[level]} is no run folder")
    reports = {level: read_report(runs[level]) for level in levels}
    for level in levels:
        for name in ["layout/final.v", "layout/final.def"] + [f"parasitics/{corner}.spef" for _, corner, _ in CHECKS]:
            need(runs[level] / name, f"written by the {level} run")
        for mode in modes:
            need(pathlib.Path(args.sdc_dir) / f"{level}.{mode}.sdc", f"the {mode} constraints")
    slice_lef = need(views / "hpt_slice.lef", "the slice abstract")
    view_libs = {corner: need(views / f"hpt_slice_{corner.lower()}.lib", "the slice's timing view")
                 for _, corner, _ in CHECKS}
    lefs = [need(platform / "lef" / name, "the kit's LEF") for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]
    sizes = read_plan_sizes(pathlib.Path(args.plan))
    classes = lef_classes(lefs + [slice_lef])
    try:
        (out / "liberty").mkdir(parents=True, exist_ok=True)
        libs = {corner: corner_libs(platform / "lib" / "NLDM", corner, out / "liberty") for _, corner, _ in CHECKS}
    except (OSError, RuntimeError) as error:
        raise Failure(f"the kit's Liberty: {error}")

    # SESSIONS
    jobs = []
    for level in levels:
        for mode in modes:
            for check, corner, side in CHECKS:
                level_libs = libs[corner] + ([view_libs[corner]] if level == "hpt_top" else [])
                level_lefs = lefs + ([slice_lef] if level == "hpt_top" else [])
                jobs.append({"level": level, "mode": mode, "check": check, "corner": corner, "side": side,
                             "reports": out / level / f"{mode}_{corner}",
                             "env": {"DESIGN": level, "MODE": mode, "CORNER": corner, "SIDE": side,
                                     "COUNT": str(args.count),
                                     "LEFS": " ".join(str(path.resolve()) for path in level_lefs),
                                     "LIBS": " ".join(str(path.resolve()) for path in level_libs),
                                     "NETLIST": str((runs[level] / "layout/final.v").resolve()),
                                     "SPEF": str((runs[level] / f"parasitics/{corner}.spef").resolve()),
                                     "SDC": str((pathlib.Path(args.sdc_dir) / f"{level}.{mode}.sdc").resolve()),
                                     "MACROS": f"{WAY_RAM} {STAGING_RAM}",
                                     "REPORTS": str((out / level / f"{mode}_{corner}").resolve())}})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda job: run_session(job, args.timeout), jobs))

    results = {}
    for job, status, log in finished:
        text = log.read_text(errors="replace")
        done = re.search(r"^PATHS done (\d+)$", text, re.M)
        if status != 0 or not done:
            error = re.search(r"^(PATHS error: .*|Error: .*)$", text, re.M)
            raise Failure(f"the {job['level']} session in {job['mode']} at {job['corner']} did not finish "
                          f"({error.group(1) if error else status}); see {log}")
        lists, worst = parse_table(job["reports"] / "paths.tsv", args.count)
        if int(done.group(1)) != len(lists["worst"]):
            raise Failure(f"{log}: the session listed {done.group(1)} paths and {len(lists['worst'])} were read")
        for paths in lists.values():
            for path in paths:
                path["level"] = job["level"]
                path["class"] = classify(path)
                path["share"] = derate_share(path, job["side"])
        results[(job["level"], job["mode"], job["check"])] = (lists, worst)

    # CELL COUNTS
    counts = {level: placed_cells(runs[level] / "layout/final.def", classes) for level in levels}

    write_reports(args, out, levels, modes, runs, reports, results, counts, sizes, views)
    return 0


def ram_arcs(path):
    delay = next((arc["derated"] for arc in path["macros"] if arc["kind"] == "delay"), None)
    check = next((arc["derated"] for arc in path["macros"] if arc["kind"] == "check"), None)
    return delay, check


def detail_rows(paths, label=None):
    rows = []
    for path in paths:
        delay, check = ram_arcs(path)
        rows.append([label or path["rank"], f"{path['slack']:.1f}", path["class"], path["start"], path["end"],
                     f"{path['launch']} to {path['capture']}", path["role"], through(path), ps(delay), ps(check),
                     ps(path["share"]) if path["macros"] else "-"])
    return rows


def short(path):
    if path["class"] != "other":
        return f"{path['slack']:.1f} {path['class']}"
    return f"{path['slack']:.1f} other ({' to '.join(path_ends(path))})"


def paragraph(text):
    return textwrap.fill(text, width=110)


def write_reports(args, out, levels, modes, runs, reports, results, counts, sizes, views):
    stamp = {level: datetime.datetime.fromtimestamp((runs[level] / "report.json").stat().st_mtime)
             .strftime("%Y-%m-%d %H:%M") for level in levels}
    rams = {"hpt_slice": f"way RAMs ({WAY_RAM})", "hpt_top": f"staging RAMs ({STAGING_RAM})"}
    detail_headers = ["#", "Slack (ps)", "Class", "Start", "End", "Clocks", "Check", "Through",
                      "RAM delay (ps)", "RAM check (ps)", "RAM derate (ps)"]

    # PER LEVEL
    for level in levels:
        read = (f"Read from the sign-off run in {runs[level]} (report of {stamp[level]}, verdict "
                f"{reports[level]['verdict']}): its netlist layout/final.v and parasitics parasitics/SS.spef and "
                f"FF.spef, with {args.sdc_dir}/{level}.MODE.sdc and the kit's Liberty"
                + (f", and the slices as their views in {views}, whose way RAMs are not seen here" if level == "hpt_top"
                   else "") + ". Each mode and corner was timed in an openroad session of its own.")
        derate = (f"The {rams[level]} have a typical view only. RAM delays and checks are given as derated, and the "
                  "RAM derate is the part of the slack that their derate takes (the delay or check less the "
                  "view's own value).")
        parts = [title(f"Worst paths of {level}", "="), "", paragraph(read), "", paragraph(derate), ""]
        for mode in modes:
            for check, corner, _ in CHECKS:
                lists, _ = results[(level, mode, check)]
                rows = detail_rows(lists["worst"]) + detail_rows(lists["from_ram"], "out of a RAM") \
                    + detail_rows(lists["to_ram"], "into a RAM")
                parts += [title(f"{mode}, {check} at {corner}", "-"), "", rst_table(detail_headers, rows), ""]
        (out / f"{level}.rst").write_text("\n".join(parts))

    # SUMMARY
    worst_headers = ["Mode", "Check"] + [str(rank) for rank in range(1, args.count + 1)]
    agree_headers = ["Level", "Mode", "Check", "This report (ps)", "Sign-off (ps)", "Difference (ps)",
                     "Mode's SDC file"]
    constraints = {}
    for level in levels:
        recorded = reports[level].get("inputs", {})
        for mode in modes:
            sdc = pathlib.Path(args.sdc_dir) / f"{level}.{mode}.sdc"
            value = next((value for name, value in recorded.items() if name.endswith(f"/{sdc.name}")), None)
            constraints[(level, mode)] = ("not recorded by the run" if value is None
                                          else "as the run read it" if value == hashlib.sha256(sdc.read_bytes())
                                          .hexdigest() else "changed since the run")
    ram_headers = ["Level", "Mode", "Check", "Worst path", "Slack (ps)", "RAM delay (ps)", "RAM check (ps)",
                   "RAM derate (ps)", "Slack without it (ps)", "Worst five through a RAM"]
    agree_rows = []
    ram_rows = []
    worst_tables = {}
    for level in levels:
        rows = []
        for mode in modes:
            for check, corner, _ in CHECKS:
                lists, worst = results[(level, mode, check)]
                paths = lists["worst"]
                rows.append([mode, f"{check} {corner}"] + [short(path) for path in paths]
                            + [""] * (args.count - len(paths)))
                signoff = reports[level]["figures"][f"{check}_slack_{mode}_{corner}_ns"] * 1000
                agree_rows.append([level, mode, f"{check} {corner}", f"{worst:.1f}", f"{signoff:.1f}",
                                   f"{worst - signoff:+.1f}", constraints[(level, mode)]])
                among = sum(1 for path in paths if path["macros"])
                for name, label in (("from_ram", "out of a RAM"), ("to_ram", "into a RAM")):
                    for path in lists[name]:
                        delay, margin = ram_arcs(path)
                        ram_rows.append([level, mode, f"{check} {corner}", label, f"{path['slack']:.1f}", ps(delay),
                                         ps(margin), ps(path["share"]), f"{path['slack'] + path['share']:.1f}",
                                         among])
        worst_tables[level] = rows

    count_headers = ["Level", "Plan, first synthesis", "Sign-off, synthesized", "Placed, without fill and taps",
                     "Taps", "Fill and decaps", "Placed standard cells", "Sign-off, placed"]
    count_rows = []
    for level in levels:
        plan = sizes["slice"][1] if level == "hpt_slice" else sizes["spine"][1]
        figures = reports[level]["figures"]
        count = counts[level]
        count_rows.append([level, plan, f"{figures['synth_cells']:,}", f"{count['logic']:,}", f"{count['tap']:,}",
                           f"{count['fill']:,}", f"{count['logic'] + count['tap'] + count['fill']:,}",
                           f"{figures['placed_cells']:,}"])
    notes = [f"{level}: {runs[level]}, report of {stamp[level]}, verdict {reports[level]['verdict']}"
             for level in levels]
    if set(levels) == set(LEVELS):
        slice_count, top_count = counts["hpt_slice"], counts["hpt_top"]
        whole = {key: 4 * slice_count[key] + top_count[key] for key in ("logic", "tap", "fill")}
        synthesized = 4 * reports["hpt_slice"]["figures"]["synth_cells"] + reports["hpt_top"]["figures"]["synth_cells"]
        placed = 4 * reports["hpt_slice"]["figures"]["placed_cells"] + reports["hpt_top"]["figures"]["placed_cells"]
        count_rows.append(["4 x slice + top", sizes["whole"][1], f"{synthesized:,}", f"{whole['logic']:,}",
                           f"{whole['tap']:,}", f"{whole['fill']:,}", f"{sum(whole.values()):,}", f"{placed:,}"])
        used = reports["hpt_top"].get("inputs", {})
        signed = reports["hpt_slice"].get("inputs", {})
        gds = "build/flow/hpt_slice/6_final.gds"
        if gds in used and gds in signed:
            notes.append("the slice run signed off the slice GDS that the top's run read" if used[gds] == signed[gds]
                         else "the slice run signed off another slice GDS than the one that the top's run read")
        else:
            notes.append("the runs do not record which slice GDS they read")
        read = {name: value for name, value in used.items() if "/views/" in name}
        changed = [path.name for path in [views / "hpt_slice.lef"] + [views / f"hpt_slice_{corner.lower()}.lib"
                                                                      for _, corner, _ in CHECKS]
                   if next((value for name, value in read.items() if name.endswith("/" + path.name)), None)
                   != hashlib.sha256(path.read_bytes()).hexdigest()]
        notes.append(f"the slice views in {views} differ from those that the top's run read: {', '.join(changed)}"
                     if changed else f"the slice views in {views} are those that the top's run read")
        notes.append(f"placed standard cells without fill and taps, 4 x slice + top: {whole['logic']:,}, "
                     f"{whole['logic'] / sizes['whole'][0] - 1:+.0%} on the plan's {sizes['whole'][1]}")

    text = ["Runs read:"] + [f"  {note}" for note in notes] + [""]
    rst = [title("Worst paths, summary", "="), "", "Runs read:", ""] + [f"* {note}" for note in notes] + [""]
    for level in levels:
        heading = f"Worst {args.count} paths of {level} (slack in ps and class)"
        text += [heading, text_table(worst_headers, worst_tables[level]), ""]
        rst += [title(heading, "-"), "", rst_table(worst_headers, worst_tables[level]), ""]
    for heading, headers, rows in (("Worst slack against sign-off", agree_headers, agree_rows),
                                   ("Typical-only RAM views and their 10% derate", ram_headers, ram_rows),
                                   ("Cell counts", count_headers, count_rows)):
        text += [heading, text_table(headers, rows), ""]
        rst += [title(heading, "-"), "", rst_table(headers, rows), ""]
    (out / "summary.rst").write_text("\n".join(rst))
    (out / "summary.txt").write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
