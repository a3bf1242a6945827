import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

import klayout.db

from one_extraction import CORNERS, compare


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def signoff_run(source):
    for folder in Path(source).parents:
        if (folder / "report.json").is_file():
            return folder
    return None


def check_run(run, folders, problems):
    """The run must have read the layout files that are in the flow's folders now."""
    report = json.loads((run / "report.json").read_text())
    layouts = {name: digest for name, digest in report["inputs"].items()
               if any(name.startswith(f"{folder.rstrip('/')}/") for folder in folders)}
    if not layouts:
        problems.append(f"{run}: its report names no layout input")
    for name, digest in sorted(layouts.items()):
        if not Path(name).is_file():
            problems.append(f"{run}: read {name}, which is gone")
        elif sha256(name) != digest:
            problems.append(f"{run}: read another {name} than the one there now")
    return report["inputs"], f"sign-off run {run} ({report['verdict']})"


def gds_holds(path, cell_name, problems):
    layout = klayout.db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    cell = layout.cell(cell_name)
    if cell is None:
        problems.append(f"{path}: no cell {cell_name}")
        return ""
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = cell.child_cells()
    placements = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if cell.is_ghost_cell() or shapes == 0 or children == 0:
        problems.append(f"{path}: {cell_name} is empty or lacks its cells")
    if placements == 0:
        problems.append(f"{path}: {top.name} places no {cell_name}")
    return f"top cell {top.name} places {cell_name} {placements} times ({children} cells, {shapes} shapes of its own)"


def released_rows(folder, names, runs, problems):
    """Views of the released build that these views use without a copy. Each must be the file that the release's
    own manifest lists, and the one that a sign-off run of these views read, where it read its source."""
    manifest = folder / "MANIFEST"
    if not manifest.is_file():
        problems.append(f"{manifest} is missing, so the released views cannot be checked")
        return []
    listed = {}
    for line in manifest.read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and re.fullmatch(r"[0-9a-f]{64}", words[2]) and words[3].endswith(":"):
            listed[words[0]] = (words[2], words[3][:-1])
    rows = []
    for name in names:
        path = folder / name
        if not path.is_file():
            problems.append(f"released view {path} is missing")
            continue
        if name not in listed:
            problems.append(f"released view {name} is not listed in {manifest}")
            continue
        digest = sha256(path)
        recorded, source = listed[name]
        how = f"view of the release, as listed in {manifest}"
        if recorded != digest:
            problems.append(f"released view {path} is not the file that {manifest} lists")
        for run, (inputs, _) in sorted(runs.items()):
            if source not in inputs:
                continue
            if inputs[source] != digest:
                problems.append(f"released view {name}: {run} read another {source}")
            else:
                how += f", read by {run} as {source}"
        rows.append((name, path.stat().st_size, digest, source, how))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--view", action="append", default=[], help="FILE|SOURCE|HOW")
    parser.add_argument("--gds-holds", action="append", default=[], help="FILE=CELL")
    parser.add_argument("--extraction", action="append", default=[], metavar="FILE=FOLDER",
                        help="a SPEF that serves every corner, and the run's parasitics folder with a file a corner")
    parser.add_argument("--layouts", action="append", metavar="FOLDER",
                        help="flow folder whose files a sign-off run must have read as they are now (build/flow)")
    parser.add_argument("--grade", help="the speed grade that the views belong to")
    parser.add_argument("--variant", help="the derivative that the views belong to")
    parser.add_argument("--apart", action="append", default=[], metavar="FOLDER",
                        help="a folder of the views that holds a derivative's views, with a manifest of its own")
    parser.add_argument("--released-views", type=Path, metavar="FOLDER",
                        help="the release's views, with their manifest, for --released")
    parser.add_argument("--released", action="append", default=[], metavar="FILE",
                        help="a view in --released-views that these views use without a copy")
    options = parser.parse_args()
    layout_folders = options.layouts or ["build/flow"]

    problems = []
    holds = dict(item.split("=", 1) for item in options.gds_holds)
    runs = {}
    rows = []
    for item in options.view:
        name, source, how = item.split("|", 2)
        path = options.views / name
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        run = signoff_run(source)
        if run is not None:
            if run not in runs:
                runs[run] = check_run(run, layout_folders, problems)
            how = f"{how}, {runs[run][1]}"
        if name in holds:
            how = f"{how}, {gds_holds(path, holds.pop(name), problems)}"
        rows.append((name, path.stat().st_size, sha256(path), source, how))
    for name in holds:
        problems.append(f"{name} is not among the views")

    # Inputs that a sign-off run read as well
    for index, (name, size, digest, source, how) in enumerate(rows):
        for run, (inputs, _) in runs.items():
            if source in inputs and signoff_run(source) != run:
                same = inputs[source] == sha256(source)
                how += f", {'as read by' if same else 'changed since'} {run}"
        rows[index] = (name, size, digest, source, how)

    # Parasitics that serve every corner
    # The run's corner files must be one file and the view a copy of it, or the view would stand for an
    # extraction that it is not.
    notes = []
    places = {row[0]: index for index, row in enumerate(rows)}
    corners = ", ".join(CORNERS[:-1]) + " and " + CORNERS[-1]
    for item in options.extraction:
        name, folder = item.split("=", 1)
        if signoff_run(Path(folder) / CORNERS[0]) is None:
            problems.append(f"{name}: {folder} lies in no sign-off run with a report, so its layout is unchecked")
        failures, shared = compare(Path(folder))
        problems += [f"{name}: {failure}" for failure in failures]
        if name not in places:
            problems.append(f"{name} is said to serve every corner but is not among the views")
        elif shared is not None and rows[places[name]][2] != shared:
            problems.append(f"{name} is not the extraction that {folder} holds for every corner")
        elif not failures:
            row = rows[places[name]]
            rows[places[name]] = row[:4] + (f"{row[4]}, the one SPEF for {corners}",)
            notes.append(f"{name} serves {corners}: the run's {', '.join(c + '.spef' for c in CORNERS)} in "
                         f"{folder} are one file, extracted once with the kit's one set of RC rules, so the "
                         "corners differ in the Liberty alone.")

    # Released views that these views use
    released = []
    if options.released:
        if options.released_views is None:
            problems.append("--released needs --released-views")
        else:
            released = released_rows(options.released_views, options.released, runs, problems)

    # Files in the views that no entry names, such as the views of an earlier release
    # A speed grade's views stand in a folder grade_NAME of their own, and a derivative's in one named by
    # --apart, which their own manifests list.
    listed = {row[0] for row in rows} | {options.out.name}
    for path in sorted(options.views.rglob("*")):
        name = path.relative_to(options.views).as_posix()
        first = name.split("/")[0]
        apart = name.startswith("work/") or first.startswith("grade_") or first in options.apart
        if path.is_file() and not apart and name not in listed:
            problems.append(f"{name} is in the views but not listed")

    # Files that the constraints read from outside the views
    for name, _, _, _, _ in rows:
        if name.endswith(".sdc"):
            for line in (options.views / name).read_text().splitlines():
                found = re.match(r"\s*source\s+(/\S+)", line)
                if found:
                    notes.append(f"{name} sources {found.group(1)}, which is not among these files.")

    commit = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain").splitlines()
    changed = [line[3:] for line in status if not line.startswith("??")]
    untracked = [line[3:] for line in status if line.startswith("??")]
    state = "clean"
    if status:
        state = (f"with changes: {len(changed)} tracked files changed ({', '.join(changed) or 'none'}), "
                 f"{len(untracked)} untracked ({', '.join(untracked) or 'none'})")

    width = max(len(row[0]) for row in rows + released) if rows + released else 4
    what = ""
    if options.grade:
        what = f" speed grade {options.grade}"
    elif options.variant:
        what = f" derivative {options.variant.upper()}"
    title = f"Hand-off views of Fagersta-HPT{what}"
    lines = [
        f"{title}, generated by scripts/handoff/manifest.py (make views).",
        f"Commit {commit}, checkout {state}.",
        f"Written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "",
        f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  made from",
    ]
    for name, size, digest, source, how in rows:
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {source}: {how}")
    if released:
        lines += ["", f"Views of the release in {options.released_views}, which these views use and do not copy:", ""]
        for name, size, digest, source, how in released:
            lines.append(f"{name:<{width}}  {size:>10}  {digest}  {source}: {how}")
    if notes:
        lines += ["", "Notes:"] + [f"- {note}" for note in notes]
    if problems:
        lines += ["", "Problems:"] + [f"- {problem}" for problem in problems]
    text = "\n".join(lines) + "\n"

    if problems:
        sys.stdout.write(text)
        print(f"MANIFEST FAIL: {len(problems)} problems", file=sys.stderr)
        sys.exit(1)
    options.out.write_text(text)
    print(f"MANIFEST {options.out}: {len(rows)} files{f', {len(released)} released views' if released else ''}")


if __name__ == "__main__":
    main()
