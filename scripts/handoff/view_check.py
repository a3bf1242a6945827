#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "checks"))
from flat_timing import SLICES, corner_libs  # noqa: E402

SCRIPT = pathlib.Path(__file__).with_name("view_check.tcl")
SLICE_MODES = ("func", "bist", "shift")
SLICE_CORNERS = ("SS", "FF")
TOP_CORNERS = ("SS", "TT", "FF")
KINDS = ("setup", "hold")
EDGES = ("max rise", "max fall", "min rise", "min fall")
# The two clocks and the inputs that are bounded only across them, whose paths no view can carry.
CROSSINGS = "clk ring_clk rst_n ring_rst_n bist_start"
CLOCK_PORTS = ("clk", "ring_clk")


class CheckError(Exception):
    pass


def session(role, name, libs, netlist, design, sdc, out, timeout, spef=None, slice_netlist=None, slice_spef=None,
            slices=False, ports=False, references=None):
    env = dict(os.environ, VIEW_ROLE=role, VIEW_LIBS=" ".join(str(lib) for lib in libs), VIEW_NETLIST=str(netlist),
               VIEW_DESIGN=design, VIEW_SDC=str(sdc), VIEW_OUT=str(out / f"{name}.txt"),
               VIEW_SPEF=str(spef or ""), VIEW_SLICE_NETLIST=str(slice_netlist or ""),
               VIEW_SLICE_SPEF=str(slice_spef or ""), VIEW_SLICES=" ".join(SLICES), VIEW_SLICE_PINS="1" if slices else "0",
               VIEW_PORTS="1" if ports else "0", VIEW_CROSSINGS=CROSSINGS,
               VIEW_REFERENCES=" ".join(f"{clock} {{{pin}}}" for clock, pin in (references or {}).items()))
    log = out / f"{name}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    if "VIEW done" not in lines or status != "exit 0":
        raise CheckError(f"session {name} did not finish ({status}); see {log}")
    unannotated = [line.split()[2] for line in lines if line.startswith("VIEW unannotated ")]
    references = {line.split()[2]: line.split()[3] for line in lines if line.startswith("VIEW reference ")}
    (out / f"{name}.references").write_text("".join(f"{clock} {pin}\n" for clock, pin in references.items()))
    return read_figures(out / f"{name}.txt"), (int(unannotated[0]) if unannotated else None)


def number(word):
    return None if word == "none" else float(word)


def read_figures(path):
    pins, ports = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "pin" and len(words) == 5:
            pins[words[1]] = (words[2], number(words[3]), number(words[4]))
        elif words[0] == "port" and len(words) == 7:
            ports[words[1]] = (words[2], [number(word) for word in words[3:]])
        else:
            raise CheckError(f"{path}: a line that this check cannot read: {line}")
    return pins, ports


def move_arc(source, target, pin, timing_type, shift):
    """Copy a Liberty view with every value of one pin's arcs of one timing type moved by shift ps."""
    lines = source.read_text().splitlines(keepends=True)
    inside_pin = inside_timing = False
    moved = 0
    depth = 0
    result = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(f'pin("{pin}")'):
            inside_pin, depth = True, 0
        if inside_pin:
            depth += line.count("{") - line.count("}")
            if stripped.startswith("timing()"):
                inside_timing, timing_lines = True, []
            if inside_timing:
                timing_lines.append(line)
                if stripped == "}" and depth == 1:
                    inside_timing = False
                    block = "".join(timing_lines)
                    if f"timing_type : {timing_type};" in block:
                        block = re.sub(r'values\((.*?)\);', lambda match: shift_values(match, shift), block,
                                       flags=re.S)
                        moved += 1
                    result.append(block)
                continue
            if depth <= 0:
                inside_pin = False
        result.append(line)
    if not moved:
        raise CheckError(f"{source} has no {timing_type} arc on pin {pin}")
    target.write_text("".join(result))
    return moved


def shift_values(match, shift):
    body = re.sub(r'-?\d+(\.\d+)?(e-?\d+)?', lambda value: f"{float(value.group(0)) + shift:g}", match.group(1))
    return f"values({body});"


def compare(reference, view, tolerance, name, kinds_of):
    """Verdict rows for every entry of two figure tables, as (verdict, item, text)."""
    rows = []
    for item in sorted(reference):
        if item in CLOCK_PORTS or item.split("/")[-1] in CLOCK_PORTS:
            continue
        if item not in view:
            rows.append(("FAIL", item, f"{name}: {item} is missing from the view's session"))
            continue
        for kind, ours, theirs in kinds_of(reference[item], view[item]):
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                rows.append(("FAIL", item, f"{name}: {item} {kind} is timed in only one session "
                                           f"(layout {ours}, view {theirs})"))
                continue
            difference = theirs - ours
            verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
            rows.append((verdict, item, f"{name}: {item} {kind} layout {ours:.2f} view {theirs:.2f} "
                                        f"difference {difference:+.2f} ps", difference))
    return rows


def pin_kinds(ours, theirs):
    return [("setup slack", ours[1], theirs[1]), ("hold slack", ours[2], theirs[2])]


def port_kinds(ours, theirs):
    what = "required" if ours[0] == "input" else "arrival"
    return [(f"{what} {edge}", ours[1][index], theirs[1][index]) for index, edge in enumerate(EDGES)]


# What a view's lumped pin capacitance can move a port's figure by (ps), besides interpolation: derived in the
# integration notes, section Timing views against the layout.
BOUNDARY = 3.0
# The transitions (ps) and loads (fF) that the ports see, where the views' tables are interpolated.
SEEN = {"transition": (5.0, 80.0), "capacitance": (1.0, 30.0)}


def interpolation_bound(lib):
    """The largest error of linear interpolation between a view's samples at the transitions and loads that ports
    see, from each table's own curvature: a sample's distance from the chord of its two neighbours, over four."""
    text = lib.read_text()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        indices = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        variables = re.findall(r'variable_\d : (\w+);', match.group(2))
        templates[match.group(1)] = (variables, indices)
    worst = 0.0
    for match in re.finditer(r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\((.*?)\);',
                             text, re.S):
        if match.group(1) not in templates:
            continue
        variables, indices = templates[match.group(1)]
        rows = [[float(value) for value in row.strip('"').split(",")] for row in re.findall(r'"[^"]*"', match.group(2))]
        for axis, variable in enumerate(variables):
            kinds = [kind for kind in SEEN if kind in variable]
            if not kinds:
                continue
            low, high = SEEN[kinds[0]]
            steps = indices[axis]
            lines = [[row[column] for row in rows] for column in range(len(rows[0]))] if axis == 0 else rows
            for line in lines:
                if len(line) != len(steps):
                    continue
                for at in range(1, len(steps) - 1):
                    if low <= steps[at] <= high:
                        share = (steps[at] - steps[at - 1]) / (steps[at + 1] - steps[at - 1])
                        chord = line[at - 1] + (line[at + 1] - line[at - 1]) * share
                        worst = max(worst, abs(line[at] - chord) / 4)
    return worst


def wrapper_netlist(lib, path):
    """A netlist that holds one instance of the level's view, with every pin on a port of the same name."""
    text = lib.read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M).group(1)
    widths = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in re.finditer(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);', text)}
    buses = {}
    for match in re.finditer(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?;\s*direction\s*:\s*(\w+);', text):
        high, low = widths[match.group(2)]
        buses[match.group(1)] = (match.group(3), max(high, low), min(high, low))
    pins = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)', text, re.M):
        pins[match.group(1)] = match.group(2)
    declarations = [f"  {direction} [{high}:{low}] {name};" for name, (direction, high, low) in sorted(buses.items())]
    declarations += [f"  {direction} {name};" for name, direction in sorted(pins.items())]
    names = sorted(buses) + sorted(pins)
    connections = ", ".join(f".{name}({name})" for name in names)
    path.write_text(f"module {cell}_view_wrapper ({', '.join(names)});\n" + "\n".join(declarations) +
                    f"\n  {cell} view ({connections});\nendmodule\n")
    return f"{cell}_view_wrapper"


def main():
    parser = argparse.ArgumentParser(description="compares the timing views of the slice and the top with the "
                                     "timing of their routed layouts")
    parser.add_argument("--slice-run", required=True, type=pathlib.Path, help="sign-off output folder of the slice")
    parser.add_argument("--top-run", required=True, type=pathlib.Path, help="sign-off output folder of the top")
    parser.add_argument("--slice-views", required=True, type=pathlib.Path,
                        help="folder of hpt_slice_ss.lib, hpt_slice_tt.lib and hpt_slice_ff.lib")
    parser.add_argument("--top-view", action="append", default=[], metavar="NAME=VIEWS,RUN",
                        help="a top's timing views and the sign-off run of its layout")
    parser.add_argument("--sdc-dir", default="constraints", type=pathlib.Path)
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--move-arc", metavar="PIN:TYPE:PS",
                        help="bad case: move one arc of the SS views of the slice and of the first top by PS, and "
                             "time only func at SS against the layout figures of an earlier run in --reuse")
    parser.add_argument("--move-top-arc", metavar="PIN:TYPE:PS", help="with --move-arc: the arc moved in the top's view")
    parser.add_argument("--reuse", type=pathlib.Path, help="with --move-arc: the work folder of a passing run")
    args = parser.parse_args()

    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    tops = []
    for entry in args.top_view:
        name, _, rest = entry.partition("=")
        views, _, run = rest.partition(",")
        tops.append((name, pathlib.Path(views), pathlib.Path(run)))
    problems = []
    needed = [args.slice_run / "layout/final.v", args.top_run / "layout/final.v"]
    needed += [run / f"parasitics/{corner}.spef" for run in (args.slice_run, args.top_run) for corner in SLICE_CORNERS]
    needed += [args.slice_views / f"hpt_slice_{corner.lower()}.lib" for corner in TOP_CORNERS]
    for name, views, run in tops:
        needed += [views / f"hpt_top_{corner.lower()}.lib" for corner in TOP_CORNERS]
        needed += [run / "layout/final.v"] + [run / f"parasitics/{corner}.spef" for corner in TOP_CORNERS]
    needed += [args.sdc_dir / f"hpt_top.{mode}.sdc" for mode in SLICE_MODES]
    problems += [f"{path} missing" for path in needed if not path.is_file()]
    if args.move_arc and not (args.reuse and (args.reuse / "figures").is_dir()):
        problems.append("--move-arc needs --reuse with the work folder of a passing run")
    if problems:
        for problem in problems:
            print(f"FAIL view_check inputs: {problem}")
        return 1

    libs = {}
    for corner in TOP_CORNERS:
        folder = work / "liberty" / corner
        folder.mkdir(parents=True, exist_ok=True)
        libs[corner] = corner_libs(args.lib_dir, corner, folder)
    slice_views = {corner: args.slice_views / f"hpt_slice_{corner.lower()}.lib" for corner in TOP_CORNERS}
    top_views = {name: {corner: views / f"hpt_top_{corner.lower()}.lib" for corner in TOP_CORNERS}
                 for name, views, _ in tops}
    figures = work / "figures"
    figures.mkdir(exist_ok=True)

    # BAD CASE
    modes, slice_corners, top_corners = SLICE_MODES, SLICE_CORNERS, TOP_CORNERS
    if args.move_arc:
        pin, timing_type, shift = args.move_arc.split(":")
        moved = work / "moved"
        moved.mkdir(exist_ok=True)
        try:
            count = move_arc(slice_views["SS"], moved / "hpt_slice_ss.lib", pin, timing_type, float(shift))
            print(f"view_check: moved {count} {timing_type} arc of slice pin {pin} by {shift} ps")
            slice_views["SS"] = moved / "hpt_slice_ss.lib"
            first = tops[0][0]
            top_pin, top_type, top_shift = (args.move_top_arc or args.move_arc).split(":")
            count = move_arc(top_views[first]["SS"], moved / "hpt_top_ss.lib", top_pin, top_type, float(top_shift))
            print(f"view_check: moved {count} {top_type} arc of {first} pin {top_pin} by {top_shift} ps")
            top_views[first]["SS"] = moved / "hpt_top_ss.lib"
        except CheckError as error:
            print(f"FAIL view_check inputs: {error}")
            return 1
        modes, slice_corners, top_corners = ("func",), ("SS",), ("SS",)
        tops = tops[:1]

    # SESSIONS
    # The top with the slice's views, once for each mode and corner, then flat with the registers that it took
    # for the port budgets. Each top's view is timed in an empty wrapper against the top's own layout in func,
    # timed flat as the view was written.
    def flat_session(name, run, mode, corner, slices, ports, references=None, folder=figures):
        return session("flat", f"{name}.flat.{mode}.{corner}", libs[corner], run / "layout/final.v", "hpt_top",
                       (args.sdc_dir / f"hpt_top.{mode}.sdc").resolve(), folder, args.timeout,
                       spef=run / f"parasitics/{corner}.spef", slice_netlist=args.slice_run / "layout/final.v",
                       slice_spef=args.slice_run / f"parasitics/{corner}.spef", slices=slices, ports=ports,
                       references=references)

    def views_session(mode, corner, folder):
        return session("top", f"hpt_top.{mode}.{corner}", libs[corner] + [slice_views[corner]],
                       args.top_run / "layout/final.v", "hpt_top", (args.sdc_dir / f"hpt_top.{mode}.sdc").resolve(),
                       folder, args.timeout, spef=args.top_run / f"parasitics/{corner}.spef", slices=True)

    def references(folder, mode, corner):
        found = dict(line.split() for line in (folder / f"hpt_top.{mode}.{corner}.references").read_text().splitlines())
        if set(found) != {"clk", "ring_clk"}:
            raise CheckError(f"the session of hpt_top {mode} {corner} named no reference register of both clocks")
        return found

    def wrapper_session(name, corner):
        netlist = work / f"{name}_wrapper.v"
        design = wrapper_netlist(top_views[name][corner], netlist)
        return session("wrapper", f"{name}.wrapper.{corner}", libs[corner] + [top_views[name][corner]], netlist,
                       design, (args.sdc_dir / "hpt_top.func.sdc").resolve(), work / "views", args.timeout,
                       ports=True)

    results = {}
    (work / "views").mkdir(exist_ok=True)
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {}
            for mode in modes:
                for corner in slice_corners:
                    folder = work / "views" if args.move_arc else figures
                    jobs[("views", mode, corner)] = pool.submit(views_session, mode, corner, folder)
            for name, _, run in tops:
                for corner in top_corners:
                    jobs[(name, "wrapper", corner)] = pool.submit(wrapper_session, name, corner)
                    first = name == tops[0][0] and corner in slice_corners
                    if not args.move_arc and not first:
                        jobs[(name, "flat", corner)] = pool.submit(flat_session, name, run, "func", corner, False, True)
            for key, job in jobs.items():
                results[key] = job.result()
            if not args.move_arc:
                flats = {}
                for mode in modes:
                    for corner in slice_corners:
                        ports = mode == "func" and bool(tops)
                        flats[mode, corner] = pool.submit(flat_session, tops[0][0] if tops else "hpt_top",
                                                          tops[0][2] if tops else args.top_run, mode, corner, True,
                                                          ports, references(figures, mode, corner))
                for (mode, corner), job in flats.items():
                    results[("flat", mode, corner)] = job.result()
    except CheckError as error:
        print(f"FAIL view_check: {error}")
        return 1

    # COMPARISON
    # The views' own tables bound how far a view may stand from the layout without a fault: the tolerance must
    # cover their interpolation error and the two decimals of their values.
    source = args.reuse / "figures" if args.move_arc else figures
    rows = []
    views = [("slice", corner, slice_views[corner]) for corner in slice_corners]
    views += [(name, corner, top_views[name][corner]) for name, _, _ in tops for corner in top_corners]
    for name, corner, lib in views:
        bound = interpolation_bound(lib)
        verdict = "PASS" if bound + 0.01 + BOUNDARY <= args.tolerance else "FAIL"
        rows.append((verdict, f"{name}_{corner}", f"interpolation of the {name} view at {corner} errs by up to "
                                                 f"{bound:.2f} ps, values by 0.01 ps and the lumped pins by "
                                                 f"{BOUNDARY:g} ps, within the tolerance of {args.tolerance:g} ps"))
    for (what, *rest), (tables, unannotated) in sorted(results.items()):
        if unannotated:
            rows.append(("FAIL", what, f"{what} {' '.join(rest)}: {unannotated} drivers without parasitics"))
    first = tops[0][0] if tops else "hpt_top"
    for mode in modes:
        for corner in slice_corners:
            flat = read_figures(source / f"{first}.flat.{mode}.{corner}.txt")[0]
            view = results[("views", mode, corner)][0][0]
            rows += compare(flat, view, args.tolerance, f"slice view {mode} {corner}", pin_kinds)
    for name, _, _ in tops:
        for corner in top_corners:
            own = read_figures(source / f"{name}.flat.func.{corner}.txt")[1]
            view = results[(name, "wrapper", corner)][0][1]
            rows += compare(own, view, args.tolerance, f"{name} view func {corner}", port_kinds)

    # REPORT
    failed = [row for row in rows if row[0] == "FAIL"]
    lines = []
    groups = {}
    for row in rows:
        if len(row) == 4:
            group = (row[2].split(":")[0], re.sub(r"\[\d+\]", "", row[1].split("/")[-1]))
            groups.setdefault(group, []).append(row[3])
    lines.append(f"{'comparison':28} {'port group':20} {'items':>6} {'least (ps)':>11} {'most (ps)':>10}")
    for (name, group), values in sorted(groups.items()):
        lines.append(f"{name:28} {group:20} {len(values):6} {min(values):+11.2f} {max(values):+10.2f}")
    worst = max((abs(row[3]) for row in rows if len(row) == 4), default=None)
    lines += [f"{row[0]} view_check {row[2]}" for row in rows if row[2].startswith("interpolation") and row[0] == "PASS"]
    lines += [f"{row[0]} view_check {row[2]}" for row in failed]
    summary = (f"view_check: {len(rows)} figures compared, largest difference "
               f"{'none' if worst is None else f'{worst:.2f} ps'} against a tolerance of {args.tolerance:g} ps, "
               f"{len(failed)} failed")
    lines.append(summary)
    print("\n".join(lines))
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
    if not rows:
        print("FAIL view_check: nothing was compared")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
