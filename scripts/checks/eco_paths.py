#!/usr/bin/env python3
import argparse
import concurrent.futures
import datetime
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from flat_timing import corner_libs, sha256  # noqa: E402
from worst_paths import CELL_LEFS, MACRO_LEFS, TECH_LEF, Failure, need, read_report, text_table  # noqa: E402

DESIGN = "hpt_top"
MODES = ("func", "bist", "shift")
CORNERS = ("SS", "TT", "FF")
SESSIONS = (("func", "setup", "SS", "max"), ("bist", "setup", "SS", "max"),
            ("func", "hold", "FF", "min"), ("bist", "hold", "FF", "min"), ("shift", "hold", "FF", "min"))


# CHANGED REGISTERS
def read_cones(path):
    kinds = {"changed": [], "new": [], "removed": []}
    declared = {}
    kind = None
    for number, line in enumerate(need(path, "the ECO's cone report").read_text().splitlines(), 1):
        header = re.fullmatch(r"(changed|new|removed) registers (\d+)", line)
        entry = re.fullmatch(r"  (changed|new|removed) (\S+)(?: \S+)?", line)
        if header:
            kind = header.group(1)
            if kind in declared:
                raise Failure(f"{path}:{number}: a second list of {kind} registers")
            declared[kind] = int(header.group(2))
        elif entry:
            if entry.group(1) != kind:
                raise Failure(f"{path}:{number}: '{line}' stands outside the list of {entry.group(1)} registers")
            kinds[kind].append(entry.group(2))
        elif line.startswith("  ") and kind:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        else:
            kind = None
    for name, names in kinds.items():
        if name not in declared:
            raise Failure(f"{path} has no list of {name} registers")
        if len(names) != declared[name]:
            raise Failure(f"{path} declares {declared[name]} {name} registers and lists {len(names)}")
    if not kinds["changed"] + kinds["new"]:
        raise Failure(f"{path} lists no changed or new register")
    return kinds


def netlist_instances(path):
    instances = {}
    pattern = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(need(path, "the ECO run's netlist")) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


# SESSIONS
def run_session(job, timeout):
    reports = job["reports"]
    reports.mkdir(parents=True, exist_ok=True)
    for name in ("paths.tsv", "paths.rpt"):
        (reports / name).unlink(missing_ok=True)
    env = dict(os.environ, **{f"PATHS_{key}": value for key, value in job["env"].items()})
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(pathlib.Path(__file__).with_name("eco_paths.tcl"))]
    log = reports / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    return job, status, log


def parse_table(path, count):
    found = {"registers": [], "cells": None, "worst": None}
    lists = {"to_register": [], "through_new": []}
    for number, line in enumerate(need(path, "the session's paths").read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            paths = lists[fields[1]] if fields[0] in ("path", "point") else None
            if fields[0] == "register" and len(fields) == 3:
                found["registers"].append(fields[1])
            elif fields[0] == "cells" and len(fields) == 3:
                found["cells"] = int(fields[1])
            elif fields[0] == "path" and len(fields) == 9:
                paths.append({"rank": int(fields[2]), "slack": float(fields[3]), "role": fields[4],
                              "start": fields[5], "end": fields[6], "launch": fields[7], "capture": fields[8],
                              "points": []})
                if paths[-1]["rank"] != len(paths) or len(paths) > count:
                    raise ValueError("ranks out of order")
            elif fields[0] == "point" and len(fields) == 8 and paths and int(fields[2]) == len(paths):
                paths[-1]["points"].append({"pin": fields[3], "cell": fields[4], "direction": fields[5]})
            elif fields[0] == "worst" and len(fields) == 3:
                found["worst"] = float(fields[2])
            else:
                raise ValueError("unexpected fields")
        except (ValueError, KeyError, IndexError) as error:
            raise Failure(f"{path}:{number}: cannot parse '{line}' ({error})")
    if found["cells"] is None or found["worst"] is None or any(not path["points"] for paths in lists.values()
                                                                 for path in paths):
        raise Failure(f"{path}: incomplete")
    return found, lists


# PATHS THROUGH THE CHANGE
def instance_of(point):
    return "" if point["cell"] == "port" else point["pin"].rpartition("/")[0]


def describe(path, changed, new, prefix):
    end = instance_of(path["points"][-1])
    cells = [point for point in path["points"][1:] if point["direction"] == "output" and point["cell"] != "port"]
    added = sum(1 for point in cells if instance_of(point).startswith(prefix))
    pin = path["end"].rpartition("/")[2]
    ends = f"new register ({pin})" if end in new else f"changed register ({pin})" if end in changed else "other end"
    return f"{ends}, {added} of {len(cells)} cells new" if cells else f"{ends}, no cell between"


def worst_through(lists, count):
    kept = {}
    for path in lists["to_register"] + lists["through_new"]:
        if path["end"] not in kept or path["slack"] < kept[path["end"]]["slack"]:
            kept[path["end"]] = path
    return sorted(kept.values(), key=lambda path: path["slack"])[:count]


def main():
    parser = argparse.ArgumentParser(description="lists the worst setup and hold paths through the changed logic "
                                     "of the ECO's layout, and the top's worst slack before and after the ECO")
    parser.add_argument("--eco-run", required=True, help="sign-off output folder of the ECO's top")
    parser.add_argument("--start-run", required=True, help="sign-off output folder of the release's top")
    parser.add_argument("--cones", required=True, help="the ECO's cone report, which lists the changed registers")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the cells that the ECO adds")
    parser.add_argument("--slice-views", required=True, help="the slice's LEF and Liberty views")
    parser.add_argument("--platform", required=True, help="the kit's platform folder (lib/NLDM, lef)")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        return report(args)
    except Failure as error:
        print(f"eco_paths: {error}")
        return 1


def report(args):
    out = pathlib.Path(args.out)
    eco_run, start_run = pathlib.Path(args.eco_run), pathlib.Path(args.start_run)
    platform = pathlib.Path(args.platform)
    views = pathlib.Path(args.slice_views)
    cones = pathlib.Path(args.cones)

    # INPUTS
    for run in (eco_run, start_run):
        if not run.is_dir():
            raise Failure(f"{run} is no run folder")
    reports = {run: read_report(run) for run in (eco_run, start_run)}
    for run in (eco_run, start_run):
        missing = [f"{check}_slack_{mode}_{corner}_ns" for mode in MODES for corner in CORNERS
                   for check in ("setup", "hold") if f"{check}_slack_{mode}_{corner}_ns" not in reports[run]["figures"]]
        if missing:
            raise Failure(f"{run}/report.json has no figure {', '.join(missing)}")
    netlist = eco_run / "layout/final.v"
    for name in ["parasitics/SS.spef", "parasitics/FF.spef"]:
        need(eco_run / name, "written by the ECO's run")
    for mode in MODES:
        need(pathlib.Path(args.sdc_dir) / f"{DESIGN}.{mode}.sdc", f"the {mode} constraints")
    slice_lef = need(views / "hpt_slice.lef", "the slice abstract")
    lefs = [need(platform / "lef" / name, "the kit's LEF") for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]

    # CHANGED REGISTERS
    registers = read_cones(cones)
    changed, new = set(registers["changed"]), set(registers["new"])
    instances = netlist_instances(netlist)
    missing = sorted(name for name in changed | new if name not in instances)
    if missing:
        raise Failure(f"{len(missing)} registers of {cones} are not in {netlist}: {', '.join(missing)}")
    added = [name for name in instances if name.startswith(args.prefix)]
    if not added:
        raise Failure(f"{netlist} has no cell named {args.prefix}*")
    out.mkdir(parents=True, exist_ok=True)
    listed = out / "registers.txt"
    listed.write_text("".join(f"{name}\n" for name in registers["changed"] + registers["new"]))

    # SESSIONS
    # One session a mode and corner, since a session with both corners loaded mixes their clock latencies.
    try:
        (out / "liberty").mkdir(exist_ok=True)
        libs = {corner: corner_libs(platform / "lib" / "NLDM", corner, out / "liberty") for corner in ("SS", "FF")}
    except (OSError, RuntimeError) as error:
        raise Failure(f"the kit's Liberty: {error}")
    jobs = []
    for mode, check, corner, side in SESSIONS:
        view = need(views / f"hpt_slice_{corner.lower()}.lib", "the slice's timing view")
        folder = out / f"{mode}_{check}_{corner}"
        jobs.append({"mode": mode, "check": check, "corner": corner, "reports": folder,
                     "env": {"DESIGN": DESIGN, "SIDE": side, "COUNT": str(args.count),
                             "LEFS": " ".join(str(path.resolve()) for path in lefs + [slice_lef]),
                             "LIBS": " ".join(str(path.resolve()) for path in libs[corner] + [view]),
                             "NETLIST": str(netlist.resolve()),
                             "SPEF": str((eco_run / f"parasitics/{corner}.spef").resolve()),
                             "SDC": str((pathlib.Path(args.sdc_dir) / f"{DESIGN}.{mode}.sdc").resolve()),
                             "REGISTERS": str(listed.resolve()), "PREFIX": args.prefix,
                             "REPORTS": str(folder.resolve())}})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda job: run_session(job, args.timeout), jobs))

    results = {}
    for job, status, log in finished:
        text = log.read_text(errors="replace")
        done = re.search(r"^PATHS done (\d+)$", text, re.M)
        where = f"{job['mode']} {job['check']} at {job['corner']}"
        if status != 0 or not done:
            error = re.search(r"^(PATHS error: .*|Error: .*)$", text, re.M)
            raise Failure(f"the session of {where} did not finish ({error.group(1) if error else status}); see {log}")
        found, lists = parse_table(job["reports"] / "paths.tsv", args.count)
        if int(done.group(1)) != sum(len(paths) for paths in lists.values()):
            raise Failure(f"{log}: the session listed {done.group(1)} paths and fewer were read")
        if found["registers"] != registers["changed"] + registers["new"]:
            raise Failure(f"the session of {where} found {len(found['registers'])} of the "
                          f"{len(changed) + len(new)} registers")
        if found["cells"] != len(added):
            raise Failure(f"the session of {where} found {found['cells']} cells named {args.prefix}* and the "
                          f"netlist holds {len(added)}")
        paths = worst_through(lists, args.count)
        if not paths:
            raise Failure(f"no timed path of {where} ends at a changed register or passes a new cell")
        if not lists["through_new"]:
            raise Failure(f"no timed path of {where} passes a cell named {args.prefix}*")
        results[(job["mode"], job["check"])] = (job, found["worst"], paths, lists["through_new"][0])

    write_summary(args, out, eco_run, start_run, reports, registers, added, results)
    return 0


def stamp(run):
    return datetime.datetime.fromtimestamp((run / "report.json").stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def layout_note(run, report):
    inputs = report.get("inputs", {})
    defs = [name for name in inputs if name.endswith(f"/{DESIGN}/6_final.def")]
    if not defs:
        return "records no layout of the top"
    notes = []
    for name in defs:
        path = pathlib.Path(name)
        state = ("missing now" if not path.is_file() else "unchanged since" if sha256(path) == inputs[name]
                 else "changed since")
        notes.append(f"{name} ({state})")
    return "read " + " and ".join(notes)


def write_summary(args, out, eco_run, start_run, reports, registers, added, results):
    kinds = {}
    for name in added:
        kind = re.sub(r"_?\d+$", "", name[len(args.prefix):])
        kinds[kind] = kinds.get(kind, 0) + 1
    text = ["Runs read:",
            f"  ECO: {eco_run}, report of {stamp(eco_run)}, verdict {reports[eco_run]['verdict']}, "
            f"{layout_note(eco_run, reports[eco_run])}",
            f"  release: {start_run}, report of {stamp(start_run)}, verdict {reports[start_run]['verdict']}, "
            f"{layout_note(start_run, reports[start_run])}",
            f"  changed logic: {len(registers['changed'])} changed and {len(registers['new'])} new registers from "
            f"{args.cones}, every one found in {eco_run}/layout/final.v, and {len(added)} cells named "
            f"{args.prefix}* ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
            f"  timed: {eco_run}/layout/final.v with parasitics/SS.spef or FF.spef, {args.sdc_dir}/{DESIGN}.MODE.sdc, "
            f"the kit's Liberty and the slice views in {args.slice_views}, one openroad session a mode and corner",
            ""]

    # PATHS
    headers = ["#", "Slack (ps)", "Start", "End", "Clocks", "Through the change"]
    for check in ("setup", "hold"):
        for (mode, session_check), (job, _, paths, _) in results.items():
            if session_check != check:
                continue
            rows = [[rank, f"{path['slack']:.1f}", path["start"], path["end"], f"{path['launch']} to {path['capture']}",
                     describe(path, set(registers["changed"]), set(registers["new"]), args.prefix)]
                    for rank, path in enumerate(paths, 1)]
            text += [f"Worst {args.count} {check} paths through the changed logic, {mode} at {job['corner']}",
                     text_table(headers, rows), ""]

    # Scan inputs of changed registers can fill the hold lists, so the worst path through the new cells is
    # given apart.
    first_headers = ["Mode", "Check", "Slack (ps)", "Start", "End", "Through the change"]
    first_rows = []
    for (mode, check), (job, _, _, first) in results.items():
        first_rows.append([mode, f"{check} {job['corner']}", f"{first['slack']:.1f}", first["start"], first["end"],
                           describe(first, set(registers["changed"]), set(registers["new"]), args.prefix)])
    text += ["Worst path through a cell that the ECO added, wherever it ranks",
             text_table(first_headers, first_rows), ""]

    # WHOLE TOP
    figures = {run: reports[run]["figures"] for run in (eco_run, start_run)}
    agree_headers = ["Mode", "Check", "Worst through the change (ps)", "Worst of the top here (ps)",
                     "ECO sign-off (ps)", "Difference (ps)"]
    agree_rows = []
    for (mode, check), (job, worst, paths, _) in results.items():
        signoff = figures[eco_run][f"{check}_slack_{mode}_{job['corner']}_ns"] * 1000
        agree_rows.append([mode, f"{check} {job['corner']}", f"{paths[0]['slack']:.1f}", f"{worst:.1f}",
                           f"{signoff:.1f}", f"{worst - signoff:+.1f}"])
    text += ["Worst slack of the whole top in these sessions against the ECO's sign-off",
             text_table(agree_headers, agree_rows), ""]

    change_headers = ["Mode", "Corner", "Setup release", "Setup ECO", "Change", "Hold release", "Hold ECO", "Change"]
    change_rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for check in ("setup", "hold"):
                before = figures[start_run][f"{check}_slack_{mode}_{corner}_ns"] * 1000
                after = figures[eco_run][f"{check}_slack_{mode}_{corner}_ns"] * 1000
                row += [f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}"]
            change_rows.append(row)
    text += ["Worst slack of the whole top before and after the ECO (ps), from the sign-off reports of both runs",
             text_table(change_headers, change_rows), ""]
    text += ["Not listed: paths of setup in shift and at TT and FF, and of hold at SS and TT (whose worst slack is "
             "in the table above only), and paths inside the slices, which are read as their views.", ""]
    (out / "summary.txt").write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
