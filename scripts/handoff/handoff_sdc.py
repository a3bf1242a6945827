#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "checks"))
from flat_timing import corner_libs  # noqa: E402

LEVELS = ("hpt_slice", "hpt_top")
MODES = ("func", "bist", "shift")
CORNERS = ("SS", "TT", "FF")
SCRIPT = pathlib.Path(__file__).with_name("handoff_sdc.tcl")

# Commands that a chip's timer reads in any SDC, and the ones that may stand in brackets.
COMMANDS = {"current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
            "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
            "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
            "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
            "set_driving_cell", "set_load", "set_input_transition", "set_max_transition", "set_max_fanout",
            "set_max_capacitance"}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "list",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}


class HandoffError(Exception):
    pass


def session(role, level, design, mode, corner, libs, netlist, spef, sdc, out, timeout, odb=None):
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SDC_ROLE=role, SDC_LEVEL=design, SDC_MODE=mode, SDC_CORNER=corner,
               SDC_LIBS=" ".join(str(lib) for lib in libs), SDC_NETLIST=str(netlist), SDC_SPEF=str(spef),
               SDC_SDC=str(sdc), SDC_OUT=str(out), SDC_ODB=str(odb or ""))
    log = out / "sta.log"
    timer = "openroad" if odb else "sta"
    command = [timer, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    figures = {"status": status, "log": log}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] != ["SDC"] or len(words) < 2:
            continue
        if words[1] in ("setup_ps", "hold_ps") and len(words) == 3:
            figures[words[1][:-3]] = float(words[2])
        elif words[1].rstrip(":") in ("done", "error"):
            figures[words[1].rstrip(":")] = " ".join(words[2:])
    ports = out / "ports.txt"
    if ports.is_file():
        figures["ports"] = {}
        for line in ports.read_text().splitlines():
            name, setup, hold = line.rsplit(" ", 2)
            figures["ports"][name] = (float(setup), float(hold))
    complete = (status == "exit 0" and "done" in figures and "error" not in figures and "setup" in figures
                and "hold" in figures and figures.get("ports"))
    if not complete:
        reason = figures.get("error") or status
        raise HandoffError(f"{role} session of {level} {mode} at {corner} did not finish ({reason}); see {log}")
    return figures


def statements(text):
    """The SDC's commands, with continued lines joined and comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def screen(text, name):
    """Problems that would stop a timer without the sign-off command from reading the file."""
    problems = []
    for line in statements(text):
        command = line.split()[0]
        if command not in COMMANDS:
            problems.append(f"{name}: '{command}' is no plain SDC command")
        # Names in braces are taken as they stand, brackets and all.
        for query in re.findall(r"\[\s*([^\s\]]+)", re.sub(r"\{[^{}]*\}", "{}", line)):
            if query not in QUERIES:
                problems.append(f"{name}: '[{query}' is no SDC object query")
    for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built"):
        if word in text:
            problems.append(f"{name}: names {word}")
    return problems


def handed_text(folder, design, mode, corner, written, constraints):
    """write_sdc's file with its banner replaced by what the file is, and the units it is in."""
    lines = [line for line in written.splitlines()
             if not line.startswith("####") and line.strip() != "# Created by write_sdc"]
    layout = "its routed layout" if folder == design else f"the routed layout of {folder}"
    head = [
        f"# Constraints of {design} in mode {mode} for {layout}, written by the timer (write_sdc) from",
        f"# {constraints.as_posix()}/{design}.{mode}.sdc once its port budgets were resolved at {corner}, by",
        "# scripts/handoff/handoff_sdc.py (make views). Each port delay counts from the clock's arrival at the",
        f"# register named by -reference_pin, which is the one nearest the mean arrival at {corner} alone.",
        "# The checkout's file gives the reason for each exception.",
    ]
    at = next(index for index, line in enumerate(lines) if line.startswith("current_design"))
    return "\n".join(head + lines[:at + 1] + ["set_units -time ps -capacitance fF"] + lines[at + 1:]) + "\n"


def file_name(design, key):
    _, mode, corner = key
    return f"{design}.{mode}.{corner.lower()}.sdc"


def shown(value):
    return "inf" if math.isinf(value) or abs(value) > 1e20 else f"{value:.2f}"


def compare(own, handed):
    """The largest slack difference, overall and at any port, with where it is."""
    worst = (0.0, "-")
    for kind in ("setup", "hold"):
        gap = abs(own[kind] - handed[kind])
        if gap > worst[0]:
            worst = (gap, f"worst {kind}")
    for port, slacks in own["ports"].items():
        # Sign-off's database also holds the supply ports, which carry no path.
        if port not in handed["ports"] and all(abs(value) > 1e20 for value in slacks):
            continue
        if port not in handed["ports"]:
            return math.inf, f"{port} missing"
        for kind, mine, theirs in zip(("setup", "hold"), slacks, handed["ports"][port]):
            unbounded = [abs(value) > 1e20 for value in (mine, theirs)]
            if any(unbounded):
                gap = 0.0 if all(unbounded) else math.inf
            else:
                gap = abs(mine - theirs)
            if gap > worst[0]:
                worst = (gap, f"{port} {kind}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="writes the constraints of each level, mode and corner with the port "
                                     "budgets resolved, and times them against the project's own")
    parser.add_argument("--views", required=True, type=pathlib.Path,
                        help="netlists, parasitics and slice views, as FOLDER/DESIGN.v and FOLDER/DESIGN.spef")
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
    parser.add_argument("--constraints", default="constraints", type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, help="where the checked files go, as FOLDER/DESIGN.MODE.CORNER.sdc")
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--check", type=pathlib.Path, metavar="DIR",
                        help="check the files DESIGN.MODE.CORNER.sdc in DIR in place of newly written ones")
    parser.add_argument("--levels", default=",".join(LEVELS), help="view folders")
    parser.add_argument("--design", action="append", default=[], metavar="FOLDER=DESIGN",
                        help="the design in a view folder that is not named after it")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--across", action="store_true",
                        help="also time the first corner's file at the other corners, for information")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--signoff", action="append", default=[], metavar="FOLDER=RUN",
                        help="the sign-off run of a view folder's layout: the own constraints are resolved on its "
                             "database, and each handed-off file must time within --signoff-tolerance of its slacks")
    parser.add_argument("--signoff-tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    levels, modes, corners = (getattr(args, name).split(",") for name in ("levels", "modes", "corners"))
    designs = {level: level for level in levels}
    designs.update(item.split("=", 1) for item in args.design)
    keys = [(level, mode, corner) for level in levels for mode in modes for corner in corners]
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    # INPUTS
    problems = []
    inputs = {}
    for corner in corners:
        try:
            (args.work / "liberty" / corner).mkdir(parents=True)
            libs = corner_libs(args.lib_dir, corner, args.work / "liberty" / corner)
        except (OSError, RuntimeError) as error:
            problems.append(str(error))
            continue
        # The kit has one set of RC rules, so one extraction serves every corner.
        for level in levels:
            design = designs[level]
            views = [args.views / level / f"{design}.v", args.views / level / f"{design}.spef"]
            if design == "hpt_top":
                views.append(args.views / "hpt_slice" / f"hpt_slice_{corner.lower()}.lib")
            problems += [f"{path} missing" for path in views if not path.is_file()]
            inputs[(level, corner)] = (libs + views[2:], views[0], views[1])
    runs = {}
    for item in args.signoff:
        folder, _, run = item.partition("=")
        runs[folder] = pathlib.Path(run)
        problems += [f"{path} missing" for path in (runs[folder] / "layout/final.odb", runs[folder] / "report.json")
                     if not path.is_file()]
    own_sdcs = {(level, mode): args.constraints / f"{designs[level]}.{mode}.sdc" for level in levels for mode in modes}
    problems += [f"{path} missing" for path in own_sdcs.values() if not path.is_file()]
    if args.check:
        problems += [f"{args.check / file_name(designs[key[0]], key)} missing" for key in keys
                     if not (args.check / file_name(designs[key[0]], key)).is_file()]
    if problems:
        for problem in problems:
            print(f"FAIL handoff_sdc inputs: {problem}")
        return 1

    def run(role, key, sdc):
        level, mode, corner = key
        libraries, netlist, spef = inputs[(level, corner)]
        folder = args.work / ".".join(key) / role
        odb = runs[level] / "layout/final.odb" if role == "own" and level in runs else None
        return session(role, level, designs[level], mode, corner, libraries, netlist, spef, sdc.resolve(), folder,
                       args.timeout, odb)

    def gather(jobs, into):
        for job in concurrent.futures.as_completed(jobs):
            try:
                into[jobs[job]] = job.result()
            except (HandoffError, OSError) as error:
                failures.append(str(error))

    failures = []
    own, handed = {}, {}
    handed_sdcs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # OWN CONSTRAINTS
        gather({pool.submit(run, "own", key, own_sdcs[key[:2]]): key for key in keys}, own)

        # HANDED-OFF CONSTRAINTS
        for key in keys:
            name = file_name(designs[key[0]], key)
            if args.check:
                handed_sdcs[key] = args.check / name
            elif key in own:
                written = (args.work / ".".join(key) / "own" / "written.sdc").read_text()
                handed_sdcs[key] = args.work / key[0] / name
                handed_sdcs[key].parent.mkdir(exist_ok=True)
                handed_sdcs[key].write_text(handed_text(key[0], designs[key[0]], *key[1:], written,
                                                        args.constraints))
            else:
                continue
            failures += screen(handed_sdcs[key].read_text(), handed_sdcs[key])

        # CHECK
        # A fresh session reads each handed-off file with the views alone, and nothing of the sign-off command.
        gather({pool.submit(run, "handed", key, handed_sdcs[key]): key for key in keys if key in handed_sdcs},
               handed)

        # ACROSS CORNERS
        # Only a measure of how far one corner's reference registers are from another's.
        across = {}
        if args.across:
            others = {key: (key[0], key[1], corners[0]) for key in keys if key[2] != corners[0]}
            gather({pool.submit(run, "across", key, handed_sdcs[first]): key for key, first in others.items()
                    if first in handed_sdcs}, across)

    # TABLE
    width = max([10] + [len(level) for level in levels])
    lines = [f"{'level':{width}} {'mode':6} {'corner':6} {'setup, own':>11} {'handed-off':>11} {'hold, own':>10} "
             f"{'handed-off':>11} {'ports':>6} {'largest difference':>19}"]
    verdicts = []
    for key in keys:
        if key not in own or key not in handed:
            continue
        mine, theirs = own[key], handed[key]
        gap, where = compare(mine, theirs)
        lines.append(f"{key[0]:{width}} {key[1]:6} {key[2]:6} {shown(mine['setup']):>11} {shown(theirs['setup']):>11} "
                     f"{shown(mine['hold']):>10} {shown(theirs['hold']):>11} {len(mine['ports']):>6} {shown(gap):>19}")
        test = "handoff_sdc_" + "_".join(key)
        if gap > args.tolerance:
            verdicts.append(f"FAIL {test}: slack differs by {shown(gap)} ps at {where}, more than "
                            f"{args.tolerance:g} ps")
            failures.append(test)
        else:
            verdicts.append(f"PASS {test}: worst and per-port slacks within {shown(gap)} ps")
    # SIGN-OFF
    # Each handed-off file, timed alone, against the worst slacks that the level's sign-off run reports.
    for key in keys:
        level, mode, corner = key
        if level not in runs or key not in handed:
            continue
        figures = json.loads((runs[level] / "report.json").read_text()).get("figures", {})
        test = "handoff_sdc_signoff_" + "_".join(key)
        gaps = []
        texts = []
        for kind in ("setup", "hold"):
            name = f"{kind}_slack_{mode}_{corner}_ns"
            if name not in figures:
                gaps.append(math.inf)
                texts.append(f"sign-off's report has no {name}")
                continue
            theirs = figures[name] * 1000
            gaps.append(abs(handed[key][kind] - theirs))
            texts.append(f"{kind} {shown(handed[key][kind])} ps against sign-off's {theirs:.2f} ps")
        text = ", ".join(texts)
        if max(gaps) > args.signoff_tolerance:
            verdicts.append(f"FAIL {test}: {text}, more than {args.signoff_tolerance:g} ps apart")
            failures.append(test)
        else:
            verdicts.append(f"PASS {test}: {text}")
    for key in keys:
        if key in across and key in own:
            gap, where = compare(own[key], across[key])
            verdicts.append(f"INFO handoff_sdc_across_{'_'.join(key)}: the {corners[0]} file read at {key[2]} "
                            f"moves the slack by {shown(gap)} ps at {where}")
    lines += verdicts + [f"FAIL handoff_sdc: {failure}" for failure in failures
                         if not failure.startswith("handoff_sdc_")]
    lines.append(f"handoff_sdc: {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        return 1

    # HAND-OFF
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    if args.out and not args.check:
        for key, path in handed_sdcs.items():
            (args.out / key[0]).mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, args.out / key[0] / path.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
