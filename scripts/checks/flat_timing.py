#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import gzip
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

LEVELS = ("hpt_slice", "hpt_top")
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
# Both corners read the one extraction that sign-off makes with the kit's only RC rules.
CORNERS = {"SS": "slow cells", "FF": "fast cells"}
FAMILIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
MACRO_LIBS = ["fakeregfile_128x64.lib", "fakeram7_64x256.lib", "fakeram7_256x256.lib"]
# Named paths of --probes: the way RAM loop, the AXI writer's outstanding count, the register ring crossings,
# the test paths through each slice, the top's BIST pins, and hold into each slice input.
WAY_RAMS = 16
WAY_WRITE_PINS = WAY_RAMS * 65
OUTSTANDING_BITS = 24
SLICE_GROUPS = ("scan_in", "scan_out", "bist_in", "bist_fail")
# OpenSTA lets no edge through an ICG whose enable or test enable is held at 1 under this condition, which
# would leave every gated register untimed in shift.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def corner_libs(lib_dir, corner, out):
    libs = []
    for vt in ("L", "R", "SL"):
        for family, date in FAMILIES:
            name = f"asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_{date}.lib"
            source = lib_dir / name if (lib_dir / name).exists() else lib_dir / f"{name}.gz"
            if family != "SEQ":
                libs.append(source)
                continue
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as handle:
                lines = handle.readlines()
            kept = [line for line in lines if line.strip() != GATE_CONDITION]
            if len(kept) == len(lines):
                raise RuntimeError(f"{source} has no clock-gate condition to drop; the library has changed")
            copy = out / name
            copy.write_text("".join(kept))
            libs.append(copy)
    return libs + [lib_dir / name for name in MACRO_LIBS]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_read(run, level):
    """Checksum of the level's DEF that the run read, from the sign-off report or the extraction's record."""
    report = run / "report.json"
    if report.is_file():
        inputs = json.loads(report.read_text()).get("inputs", {})
        found = [digest for name, digest in inputs.items() if name.endswith(f"/{level}/6_final.def")]
        return (found[0] if len(found) == 1 else None), report
    record = run / "def.sha256"
    if record.is_file():
        words = record.read_text().split()
        return (words[0] if words else None), record
    return None, f"{run} (no report.json or def.sha256)"


def run_session(mode, corner, libs, sdc, runs, out, timeout, groups=None, probes=False, budgets=False):
    reports = out / f"{mode}_{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ,
               FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=str(sdc), FLAT_REPORTS=str(reports),
               FLAT_LIBS=" ".join(str(lib) for lib in libs), FLAT_SLICES=" ".join(SLICES),
               FLAT_TOP_NETLIST=str(runs["hpt_top"] / "layout/final.v"),
               FLAT_SLICE_NETLIST=str(runs["hpt_slice"] / "layout/final.v"),
               FLAT_TOP_SPEF=str(runs["hpt_top"] / f"parasitics/{corner}.spef"),
               FLAT_SLICE_SPEF=str(runs["hpt_slice"] / f"parasitics/{corner}.spef"))
    env.pop("FLAT_PORT_GROUPS", None)
    if groups:
        env["FLAT_PORT_GROUPS"] = groups
    env.pop("FLAT_PROBES", None)
    if probes:
        env["FLAT_PROBES"] = "1"
    env.pop("FLAT_BUDGETS", None)
    if budgets:
        env["FLAT_BUDGETS"] = "1"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(pathlib.Path(__file__).with_name("flat_timing.tcl"))]
    log = reports / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] != ["FLAT"] or len(words) < 2:
            continue
        if words[1] in ("setup_ps", "hold_ps") and words[2:4] == [mode, corner] and len(words) == 5:
            figures[words[1]] = float(words[4])
        elif words[1] in ("ports_setup_ps", "ports_hold_ps") and words[2:4] == [mode, corner] and len(words) == 5:
            figures[words[1]] = None if words[4] == "none" else float(words[4])
        elif words[1] in ("group_setup_ps", "group_hold_ps") and words[2:4] == [mode, corner] and len(words) == 8:
            slack = None if words[5] == "none" else float(words[5])
            figures.setdefault("groups", {})[(words[1][6:-3], words[4])] = (slack, words[6], words[7])
        elif words[1] == "probe" and words[2:4] == [mode, corner] and len(words) == 9:
            slack = None if words[6] == "none" else float(words[6])
            figures.setdefault("probes", {})[(words[4], words[5])] = (slack, words[7], words[8])
        elif words[1] == "period" and words[2:4] == [mode, corner] and len(words) == 6:
            figures.setdefault("periods", {})[words[4]] = float(words[5])
        elif words[1] == "probe_count" and len(words) == 4:
            figures.setdefault("probe_counts", {})[words[2]] = int(words[3])
        elif words[1] == "input_untimed" and words[2:4] == [mode, corner] and len(words) == 6:
            figures.setdefault("untimed", []).append((words[4], words[5]))
        elif words[1] == "slice_mean" and words[2:4] == [mode, corner] and len(words) == 8:
            figures.setdefault("slice_means", {})[words[4]] = (int(words[5]), optional(words[6]), optional(words[7]))
        elif words[1] == "least_input" and words[2:4] == [mode, corner] and len(words) == 8:
            figures.setdefault("least_inputs", []).append((words[4], words[5], optional(words[6]), words[7]))
        elif words[1] == "latest_input" and words[2:4] == [mode, corner] and len(words) == 7:
            figures.setdefault("latest_inputs", []).append((words[4], words[5], optional(words[6])))
        elif words[1] == "output_required" and words[2:4] == [mode, corner] and len(words) == 8:
            figures.setdefault("output_required", []).append((words[4], words[5], optional(words[6]),
                                                               optional(words[7])))
        elif words[1] == "group_pins" and len(words) == 4:
            figures.setdefault("group_pins", {})[words[2]] = int(words[3])
        elif words[1] == "unannotated_loads":
            figures["unannotated"] = (int(words[2]), " ".join(words[3:]))
        elif words[1].rstrip(":") in ("done", "error"):
            figures[words[1].rstrip(":")] = " ".join(words[2:])
    return mode, corner, status, figures, log


def optional(word):
    return None if word == "none" else float(word)


def expected_probes(mode, corner):
    names = [("way_loop", "setup"), ("axi_outstanding", "setup")]
    if mode != "shift":
        names += [(f"crossing_{ends}{part}", "setup") for ends in ("clk_to_ring_clk", "ring_clk_to_clk")
                  for part in ("", "_registers")]
        names += [(f"{copy}_{group}", kind) for copy in SLICES for group in SLICE_GROUPS for kind in ("setup", "hold")]
        names += [("bist_start", "setup"), ("bist_outputs", "setup"), ("bist_outputs", "hold")]
    if corner == "FF":
        names += [(f"{copy}_inputs", "hold") for copy in SLICES]
    return names


def judge_probes(mode, corner, figures, pending):
    """Verdict lines of the named paths of one session."""
    lines = []
    key = f"flat_timing_{mode}_{corner}"
    periods = figures.get("periods", {})
    if set(periods) == {"clk", "ring_clk"}:
        lines.append(("NOTE", f"{key}_period", f"clk {periods['clk']:.2f} ps, ring_clk {periods['ring_clk']:.2f} ps "
                                               f"in the constraints of {mode}"))
    else:
        lines.append(("FAIL", f"{key}_period", "the session printed no period of clk and ring_clk"))
    counts = figures.get("probe_counts", {})
    wanted = {"way_rams": WAY_RAMS, "way_write_pins": WAY_WRITE_PINS, "way_read_registers": WAY_WRITE_PINS,
              "axi_outstanding": OUTSTANDING_BITS}
    for name, number in wanted.items():
        if counts.get(name) != number:
            lines.append(("FAIL", f"{key}_{name}", f"{counts.get(name, 'no')} found, {number} wanted"))
    untimed = {}
    for pin, reason in figures.get("untimed", []):
        untimed.setdefault(pin.split("/")[0], []).append((pin, reason))
        if reason == "none":
            lines.append(("FAIL", f"{key}_{pin.split('/')[0]}_inputs_untimed",
                          f"{pin} has no hold path and is neither a clock nor a constant"))
    found = figures.get("probes", {})
    for name, kind in expected_probes(mode, corner):
        probe = f"{key}_{name}_{kind}"
        if (name, kind) not in found or found[(name, kind)][0] is None:
            lines.append(("FAIL", probe, f"no {kind} path found in {mode} at {corner}"))
            continue
        slack, start, end = found[(name, kind)]
        text = f"{kind} slack {slack:.2f} ps in {mode} at {corner}, {start} to {end}"
        if name.endswith("_inputs"):
            copy = name[:-len("_inputs")]
            skipped = untimed.get(copy, [])
            total = counts.get(name, 0)
            text += f"; {total - len(skipped)} of {total} input pins timed"
            if skipped:
                text += ", without a path: " + ", ".join(f"{pin.split('/', 1)[1]} ({reason.replace('_', ' ')})"
                                                          for pin, reason in skipped)
        if slack >= 0 and probe in pending:
            lines.append(("FAIL", probe, f"{text}: passes, so its row in the pending list must go"))
        elif slack >= 0:
            lines.append(("PASS", probe, text))
        elif probe in pending:
            lines.append(("OPEN", probe, f"{text}, listed as pending"))
        else:
            lines.append(("FAIL", probe, text))
    return lines


BUDGET = re.compile(r"^set_(input|output)_delay \{\*\}(?:\$outside|\[at_mean_arrival clk\]) -(min|max) (-?[0-9.]+) "
                    r"\[(all_inputs -no_clocks|all_outputs|get_ports (\S+))\]$")
PERIOD = re.compile(r"^create_clock -name clk -period ([0-9.]+) \[get_ports clk\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks clk\]$")
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
BUDGET_KINDS = ("input_min", "input_max", "output_max", "output_min")


def read_slice_budgets(path, budgets=None):
    """The slice's clk period, uncertainty and port budgets in ps from a mode's constraint file and the files it
    sources beside it, as {"period", "setup", "hold", KIND: (default, [(port pattern, delay)])}. A later line for
    the same ports replaces an earlier one, as in the timer."""
    path = pathlib.Path(path)
    top = budgets is None
    if top:
        budgets = {kind: (None, []) for kind in BUDGET_KINDS}
    for line in path.read_text().splitlines():
        line = line.strip()
        sourced = SOURCED.match(line)
        if sourced:
            read_slice_budgets(path.parent / sourced.group(1), budgets)
            continue
        if PERIOD.match(line):
            budgets["period"] = float(PERIOD.match(line).group(1))
            continue
        if UNCERTAINTY.match(line):
            match = UNCERTAINTY.match(line)
            budgets[match.group(1)] = float(match.group(2))
            continue
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        match = BUDGET.match(line)
        if not match:
            raise ValueError(f"{path}: a port budget that this check cannot read: {line}")
        kind = f"{match.group(1)}_{match.group(2)}"
        default, patterns = budgets[kind]
        if match.group(5) is None:
            budgets[kind] = (float(match.group(3)), [])
        else:
            budgets[kind] = (default, patterns + [(match.group(5), float(match.group(3)))])
    if top:
        missing = [kind for kind in BUDGET_KINDS if budgets[kind][0] is None]
        missing += [name for name in ("period", "setup", "hold") if name not in budgets]
        if missing:
            raise ValueError(f"{path} sets no {', '.join(missing)} for every port")
    return budgets


def budget_of(budgets, kind, port):
    default, patterns = budgets[kind]
    for pattern, value in patterns:
        if fnmatch.fnmatchcase(port, pattern):
            default = value
    return default


def judge_budgets(mode, corner, figures, budgets):
    """Verdict lines of every slice pin against the slice's own port budgets: the least and largest input delay,
    and what the top requires of an output for setup and for hold."""
    lines = []
    key = f"flat_timing_{mode}_{corner}"
    means = figures.get("slice_means", {})
    period, setup, hold = budgets["period"], budgets["setup"], budgets["hold"]
    names = {"input_min": "least_input", "input_max": "input_max", "output_max": "output_max",
             "output_min": "output_min"}
    for copy in SLICES:
        count, early, late = means.get(copy, (0, None, None))
        if early is None or late is None:
            for kind in BUDGET_KINDS:
                lines.append(("FAIL", f"{key}_{copy}_{names[kind]}",
                              f"no mean clock arrival at the registers of {copy} in {mode} at {corner}"))
            continue
        rows = {kind: [] for kind in BUDGET_KINDS}
        for _, port, delay, driver in (entry for entry in figures.get("least_inputs", []) if entry[0] == copy):
            rows["input_min"].append((port, delay, budget_of(budgets, "input_min", port), f"from {driver}"))
        for _, port, delay in (entry for entry in figures.get("latest_inputs", []) if entry[0] == copy):
            rows["input_max"].append((port, delay, budget_of(budgets, "input_max", port), "at the slice's loads"))
        for _, port, latest, earliest in (entry for entry in figures.get("output_required", []) if entry[0] == copy):
            rows["output_max"].append((port, latest, budget_of(budgets, "output_max", port), "at its driver"))
            rows["output_min"].append((port, earliest, budget_of(budgets, "output_min", port), "at its driver"))
        for kind in BUDGET_KINDS:
            name = f"{key}_{copy}_{names[kind]}"
            if not rows[kind]:
                lines.append(("FAIL", name, f"no pin of {copy} was measured for its {kind.replace('_', ' ')} budget"))
                continue
            unmeasured = [port for port, figure, _, _ in rows[kind] if figure is None]
            if unmeasured:
                lines.append(("FAIL", name, f"{copy}/{unmeasured[0]} has a path but no figure for its "
                                            f"{kind.replace('_', ' ')} budget"))
                continue
            worst = None
            for port, figure, budget, where in rows[kind]:
                # Each figure counts from the slice's mean clk arrival, and each margin is what the top leaves.
                if kind == "input_min":
                    margin, text = figure - budget, f"changes {figure:.2f} ps after the mean"
                elif kind == "input_max":
                    margin, text = budget - figure, f"arrives {figure:.2f} ps after the mean"
                elif kind == "output_max":
                    promised = period - budget - setup
                    margin, text = figure - promised, (f"is required {figure:.2f} ps after the mean, and the slice "
                                                       f"delivers by {promised:g} ps")
                else:
                    promised = hold - budget
                    margin, text = promised - figure, (f"must hold until {figure:.2f} ps after the mean, and the "
                                                       f"slice holds until {promised:g} ps")
                if worst is None or margin < worst[0]:
                    worst = (margin, port, text, budget, where)
            margin, port, text, budget, where = worst
            lines.append(("PASS" if margin >= 0 else "FAIL", name,
                          f"{copy}/{port} {text} ({where}; mean clk arrival {early:.2f} ps early, {late:.2f} ps late "
                          f"over {count} register clock pins) against its {kind.replace('_', ' ')} budget of "
                          f"{budget:g} ps: {margin:.2f} ps to spare; {len(rows[kind])} pins measured"))
    return lines


def shown(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="times hpt_top flat, with its four slices, in every mode at the "
                                     "slow and fast corner")
    parser.add_argument("--slice-run", required=True, help="sign-off output folder of the slice")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--layouts", default="build/flow", help="routed layouts, which the runs must have read")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--modes", default="func,bist,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--probes", action="store_true",
                        help="also time the named paths of the speed grade: the way RAM loop, the outstanding count, "
                             "the ring crossings, the test paths through each slice and hold into each slice input")
    parser.add_argument("--slice-sdc-dir", metavar="DIR",
                        help="also check at every corner that the top gives every slice pin the port budgets of "
                             "DIR/hpt_slice.MODE.sdc, counted from the slice's mean clock arrival")
    parser.add_argument("--slice-budgets", metavar="RST",
                        help="also time the paths through each group of slice ports and write the slice budgets "
                             "with those slacks to RST")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    runs = {"hpt_slice": pathlib.Path(args.slice_run), "hpt_top": pathlib.Path(args.top_run)}

    # INPUTS
    problems = []
    port_budgets = {}
    if args.slice_sdc_dir:
        for mode in args.modes.split(","):
            try:
                port_budgets[mode] = read_slice_budgets(pathlib.Path(args.slice_sdc_dir) / f"hpt_slice.{mode}.sdc")
            except (OSError, ValueError) as error:
                problems.append(str(error))
    for level, run in runs.items():
        needed = [run / "layout/final.v"] + [run / f"parasitics/{corner}.spef" for corner in corners]
        problems += [f"{path} missing" for path in needed if not path.is_file()]
        # The run must have read this very layout, whatever the files' dates.
        layout = pathlib.Path(args.layouts) / level / "6_final.def"
        digest, record = layout_read(run, level)
        if not layout.is_file():
            problems.append(f"{layout} missing")
        elif digest is None:
            problems.append(f"{record} names no checksum of the {level} DEF that the run read")
        elif sha256(layout) != digest:
            problems.append(f"{layout} differs from the DEF that {run} read (checksum in {record}): "
                            "run sign-off, or make flat_parasitics, on the new layout first")
    sdcs = {mode: pathlib.Path(args.sdc_dir) / f"hpt_top.{mode}.sdc" for mode in modes}
    problems += [f"{sdc} missing" for sdc in sdcs.values() if not sdc.is_file()]
    if problems:
        for problem in problems:
            print(f"FAIL flat_timing inputs: {problem}")
        return 1
    try:
        libs = {}
        for corner in corners:
            (out / "liberty").mkdir(exist_ok=True)
            libs[corner] = corner_libs(pathlib.Path(args.lib_dir), corner, out / "liberty")
    except (OSError, RuntimeError) as error:
        print(f"FAIL flat_timing inputs: {error}")
        return 1

    # SLICE PORT GROUPS
    groups = None
    if args.slice_budgets:
        sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "handoff"))
        import slice_budgets
        try:
            slice_ports = slice_budgets.slice_ports(runs["hpt_slice"] / "layout/final.v")
        except (OSError, slice_budgets.BudgetError, slice_budgets.sdc_ports.ConstraintError) as error:
            print(f"FAIL slice_budgets inputs: {error}")
            return 1
        groups = slice_budgets.tcl_groups(slice_ports)
        if set(modes) != set(slice_budgets.MODES) or not {"SS", "FF"} <= set(corners):
            print(f"FAIL slice_budgets inputs: the table needs the modes {','.join(slice_budgets.MODES)} "
                  f"at SS and FF, not {args.modes} at {args.corners}")
            return 1

    # SESSIONS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_session, mode, corner, libs[corner], sdcs[mode].resolve(), runs, out, args.timeout,
                            groups, args.probes, bool(args.slice_sdc_dir))
                for mode in modes for corner in corners]
        results = {(mode, corner): rest for mode, corner, *rest in (job.result() for job in jobs)}

    # TABLE
    pending = read_pending(args.pending)
    failed = []
    lines = []
    print(f"{'mode':6} {'corner':6} {'setup (ps)':>11} {'hold (ps)':>10} {'slice ports, setup':>19} {'hold':>8}")
    for mode in modes:
        for corner in corners:
            status, figures, log = results[(mode, corner)]
            setup = figures.get("setup_ps")
            hold = figures.get("hold_ps")
            ports = [figures.get(f"ports_{kind}_ps") for kind in ("setup", "hold")]
            print(f"{mode:6} {corner:6} {shown(setup):>11} {shown(hold):>10} {shown(ports[0]):>19} {shown(ports[1]):>8}")
            key = f"flat_timing_{mode}_{corner}"
            complete = ("done" in figures and status == "exit 0" and setup is not None and hold is not None
                        and None not in ports)
            unannotated = figures.get("unannotated", (None, ""))
            if not complete or unannotated[0] is None:
                reason = figures.get("error") or status
                lines.append(("FAIL", key, f"the session did not finish with both slacks ({reason}); see {log}"))
                failed.append(key)
                continue
            if unannotated[0]:
                lines.append(("FAIL", key, f"{unannotated[0]} loaded nets without parasitics, such as "
                                           f"{unannotated[1]}; see {log}"))
                failed.append(key)
                continue
            for kind, slack in (("setup", setup), ("hold", hold)):
                name = f"{key}_{kind}"
                text = f"worst {kind} slack {slack:.2f} ps in {mode} at {corner} ({CORNERS.get(corner, corner)})"
                if abs(slack) > 1e6:
                    lines.append(("FAIL", name, f"{text}: no path was timed"))
                    failed.append(name)
                elif slack >= 0 and name in pending:
                    lines.append(("FAIL", name, f"{text}: passes, so its row in the pending list must go"))
                    failed.append(name)
                elif slack >= 0:
                    lines.append(("PASS", name, text))
                elif name in pending:
                    lines.append(("OPEN", name, f"{text}, listed as pending"))
                else:
                    lines.append(("FAIL", name, text))
                    failed.append(name)
            probes = judge_probes(mode, corner, figures, pending) if args.probes else []
            if args.slice_sdc_dir:
                probes += judge_budgets(mode, corner, figures, port_budgets[mode])
            lines += probes
            failed += [name for verdict, name, _ in probes if verdict == "FAIL"]
    for verdict, name, text in lines:
        print(f"{verdict} {name}: {text}")
    print(f"flat_timing: {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else ""))
    if args.slice_budgets:
        return write_slice_budgets(args, modes, runs, results, slice_budgets, slice_ports, failed)
    return 1 if failed else 0


def write_slice_budgets(args, modes, runs, results, slice_budgets, slice_ports, failed):
    """Worst slack through each slice port group, setup at SS and hold at FF, beside the slice's own budgets."""
    if failed:
        print(f"slice_budgets: {args.slice_budgets} not written, because flat timing failed")
        return 1
    wanted = [("setup", "SS"), ("hold", "FF")]
    figures = {}
    counts = {}
    problems = []
    for mode in modes:
        for kind, corner in wanted:
            found = results[(mode, corner)][1]
            counts[(mode, corner)] = found.get("group_pins", {})
            for key, _, _ in slice_budgets.GROUPS:
                if (kind, key) not in found.get("groups", {}):
                    problems.append(f"{mode} at {corner}: no {kind} figure for group {key}")
                    continue
                slack, start, end = found["groups"][(kind, key)]
                inside = [point for point in (end, start) if point.split("/")[0] in SLICES]
                figures[(mode, corner, kind, key)] = (slack, inside[0].split("/")[0] if inside else "-")
    problems += slice_budgets.check(figures, slice_ports, counts)
    if problems:
        for problem in problems:
            print(f"FAIL slice_budgets: {problem}")
        print(f"slice_budgets: {args.slice_budgets} not written")
        return 1
    print(f"{'group':15} {'mode':6} {'setup at SS (ps)':>22} {'hold at FF (ps)':>22}")
    for key, _, _ in slice_budgets.GROUPS:
        for mode in modes:
            shown_figures = []
            for kind, corner in wanted:
                slack, instance = figures[(mode, corner, kind, key)]
                shown_figures.append("-" if slack is None else f"{slack:.2f} {instance}")
            print(f"{key:15} {mode:6} {shown_figures[0]:>22} {shown_figures[1]:>22}")
    netlists = {level: run / "layout/final.v" for level, run in runs.items()}
    folders = {level: str(run) for level, run in runs.items()}
    try:
        slice_budgets.write(args.slice_budgets, args.sdc_dir, netlists, folders, figures)
    except (OSError, slice_budgets.BudgetError, slice_budgets.sdc_ports.ConstraintError) as error:
        print(f"FAIL slice_budgets: {error}")
        return 1
    print(f"slice_budgets: wrote {args.slice_budgets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
