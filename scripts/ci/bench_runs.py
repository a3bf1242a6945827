import argparse
import json
import pathlib
import re

parser = argparse.ArgumentParser(description="File list and runs of a design's testbench")
parser.add_argument("design")
parser.add_argument("out")
parser.add_argument("--period", type=float, help="clk period in ns instead of the design's first clock")
parser.add_argument("--root", default=".", help="folder whose rtl/models.f lists the RAM and cell models")
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
out = pathlib.Path(args.out)
bench = design["bench"]

# SOURCES
root = pathlib.Path(args.root)
models = root / "rtl/models.f"
if not models.exists():
    parser.error(f"{models} is missing")
model_files = [line.split("//")[0].strip() for line in models.read_text().splitlines()]
words = [f"+incdir+{folder}" for folder in design.get("inc") or []]
words += [f"+incdir+{folder}" for folder in bench.get("inc") or []]
words += [str(root / name) for name in model_files if name]
words += design["files"] + bench["files"]
(out / "files.f").write_text("\n".join(dict.fromkeys(words)) + "\n")
(out / "top").write_text(bench["top"] + "\n")

# RUNS
period = args.period if args.period is not None else design["clocks"][0]["period_ns"]
if period <= 0:
    parser.error(f"clk period {period} ns is not positive")
for plusargs in bench.get("plusargs") or [""]:
    name = re.sub(r"[^A-Za-z0-9=_.-]+", ",", plusargs.strip().lstrip("+").replace(" +", " ")) or "default"
    print(name, plusargs, f"+period_ns={period}")
