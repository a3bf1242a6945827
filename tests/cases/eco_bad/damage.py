import argparse
import json
import pathlib

import klayout.db as db

parser = argparse.ArgumentParser(description="writes a damaged copy of a top's GDS and of its sign-off report")
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--cell", default="hpt_slice")
parser.add_argument("--view", required=True, help="slice view whose recorded checksum is changed")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# GDS
# One shape of the slice moves by a database unit, and one copy of the slice by the same.
layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(args.cell)
layer = next(index for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
shape = next(iter(cell.shapes(layer).each()))
shape.transform(db.Trans(1, 0))
top = layout.top_cell()
copy = next(inst for inst in top.each_inst() if inst.cell_index == cell.cell_index())
copy.transform(db.Trans(0, 1))
layout.write(str(out / "hpt_top.gds"))
print(f"damage: {args.cell} shape {shape} on layer {layout.get_info(layer)} and one copy moved")

# REPORT
report = json.loads(pathlib.Path(args.report).read_text())
digest = report["inputs"][args.view]
report["inputs"][args.view] = digest[:-1] + ("0" if digest[-1] != "0" else "1")
(out / "report.json").write_text(json.dumps(report, indent=1))
print(f"damage: recorded checksum of {args.view} changed")
