#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import sys
import tomllib

VIEW_KEYS = ("lef", "gds", "lib.slow", "lib.typical", "lib.fast")


class Verdicts:
    def __init__(self):
        self.failed = []

    def judge(self, key, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {key}: {text}")
        if not ok:
            self.failed.append(key)


# SLICE VIEWS OF A CONFIGURATION

def macro_views(config_path, name):
    config = tomllib.loads(pathlib.Path(config_path).read_text())
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == name]
    if len(macros) != 1:
        raise ValueError(f"{config_path} has {len(macros)} macros named {name}, 1 wanted")
    views = {}
    for key in VIEW_KEYS:
        value = macros[0]
        for part in key.split("."):
            value = value.get(part) if isinstance(value, dict) else None
        views[key] = value
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS CELLS
# A cell is compared with every cell below it: the shapes on each layer and the instances, each by the name
# of its cell and its transformation, since cell indexes and the file's header differ between two streams.

def cell_tree(layout, cell):
    tree = {}
    for index in [cell.cell_index()] + sorted(cell.called_cells()):
        child = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            found = sorted(str(shape) for shape in child.shapes(layer).each())
            if found:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = hashlib.sha256("\n".join(found).encode()).hexdigest()
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans} {inst.na} {inst.nb} "
                           f"{inst.da} {inst.db}" for inst in child.each_inst())
        tree[child.name] = (shapes, hashlib.sha256("\n".join(instances).encode()).hexdigest())
    return tree


def placements(layout, top, name):
    return sorted(str(inst.dcplx_trans) for inst in top.each_inst() if layout.cell(inst.cell_index).name == name)


def read_gds(path, name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, 1 wanted")
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"{path} holds no cell {name}")
    return layout.dbu, cell_tree(layout, cell), placements(layout, tops[0], name)


def first_difference(start, eco):
    for name in sorted(set(start) | set(eco)):
        if name not in eco:
            return f"cell {name} missing"
        if name not in start:
            return f"cell {name} added"
        (start_shapes, start_instances), (eco_shapes, eco_instances) = start[name], eco[name]
        for layer in sorted(set(start_shapes) | set(eco_shapes)):
            if start_shapes.get(layer) != eco_shapes.get(layer):
                return f"cell {name}, layer {layer[0]}/{layer[1]}: shapes differ"
        if start_instances != eco_instances:
            return f"cell {name}: instances differ"
    return None


def main():
    parser = argparse.ArgumentParser(description="holds the slice in an ECO's top to the slice of the start layout")
    parser.add_argument("--cell", default="hpt_slice")
    parser.add_argument("--start-gds", required=True, help="GDS of the start layout")
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--start-config", required=True, help="sign-off configuration of the start layout")
    parser.add_argument("--eco-config", required=True)
    parser.add_argument("--start-report", required=True,
                        help="report.json of the start layout's sign-off run, with the checksums of its inputs")
    parser.add_argument("--eco-report", help="report.json of the ECO's sign-off run")
    parser.add_argument("--layout-views", nargs="*", default=[],
                        help="slice views that the ECO's layout steps read")
    args = parser.parse_args()
    verdicts = Verdicts()

    # GDS CELL
    try:
        start_dbu, start_tree, start_places = read_gds(args.start_gds, args.cell)
        eco_dbu, eco_tree, eco_places = read_gds(args.eco_gds, args.cell)
    except (OSError, RuntimeError, ValueError) as error:
        verdicts.judge("eco_slice_gds", False, f"cannot read the layouts ({error})")
    else:
        difference = "database units differ" if start_dbu != eco_dbu else first_difference(start_tree, eco_tree)
        count = sum(len(shapes) for shapes, _ in start_tree.values())
        verdicts.judge("eco_slice_gds", difference is None,
                       f"{args.cell} and the {len(start_tree) - 1} cells below it in {args.eco_gds} against "
                       f"{args.start_gds}, {count} cell layers compared"
                       + (f"; {difference}" if difference else ", all equal"))
        verdicts.judge("eco_slice_places", start_places == eco_places and len(start_places) > 0,
                       f"{len(eco_places)} copies placed at {', '.join(eco_places)}"
                       + ("" if start_places == eco_places else f"; the start layout has {', '.join(start_places)}"))

    # VIEWS
    try:
        start_views = macro_views(args.start_config, args.cell)
        eco_views = macro_views(args.eco_config, args.cell)
        start_inputs = run_inputs(args.start_report)
        eco_inputs = run_inputs(args.eco_report) if args.eco_report else None
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        verdicts.judge("eco_slice_views", False, f"cannot read the configurations or reports ({error})")
        return finish(verdicts)
    different = [key for key in VIEW_KEYS if start_views[key] != eco_views[key] or not eco_views[key]]
    verdicts.judge("eco_slice_views", not different,
                   f"slice views in {args.eco_config}: " + ", ".join(f"{key} {eco_views[key]}" for key in VIEW_KEYS)
                   + (f"; not those of {args.start_config}: " + ", ".join(
                       f"{key} {eco_views[key]} against {start_views[key]}" for key in different)
                      if different else f", the same as in {args.start_config}"))
    stray = [path for path in args.layout_views if path not in start_views.values()]
    verdicts.judge("eco_slice_layout_views", not stray,
                   f"{len(args.layout_views)} slice views read by the ECO's layout"
                   + (f"; not named in {args.start_config}: {', '.join(stray)}" if stray
                      else f", all named in {args.start_config}"))
    problems = []
    checked = sorted({view for view in eco_views.values() if view} | set(args.layout_views))
    for path in checked:
        try:
            now = sha256(path)
        except OSError as error:
            problems.append(f"{path} cannot be read ({error.strerror})")
            continue
        for run, inputs in (("start's", start_inputs), ("ECO's", eco_inputs)):
            if inputs is not None and inputs.get(path) != now:
                problems.append(f"{path} is {now}, the {run} run read {inputs.get(path, 'no such file')}")
    verdicts.judge("eco_slice_checksums", not problems,
                   f"{len(checked)} slice views against the SHA-256 that the start's sign-off run recorded"
                   + (" and the ECO's run read" if eco_inputs is not None else "")
                   + (f"; {'; '.join(problems)}" if problems else ", all equal"))
    return finish(verdicts)


def run_inputs(path):
    inputs = json.loads(pathlib.Path(path).read_text())["inputs"]
    if not isinstance(inputs, dict) or not inputs:
        raise ValueError(f"{path} lists no inputs")
    return inputs


def finish(verdicts):
    print(f"eco_slices: {len(verdicts.failed)} failed" + (f" ({', '.join(verdicts.failed)})" if verdicts.failed else ""))
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
