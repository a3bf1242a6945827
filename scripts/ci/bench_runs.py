import json
import pathlib
import re
import sys

design = json.loads(pathlib.Path(sys.argv[1]).read_text())
out = pathlib.Path(sys.argv[2])
bench = design["bench"]

# SOURCES
models = pathlib.Path("rtl/models.f")
model_files = [line.split("//")[0].strip() for line in models.read_text().splitlines()] if models.exists() else []
words = [f"+incdir+{folder}" for folder in design.get("inc") or []]
words += [f"+incdir+{folder}" for folder in bench.get("inc") or []]
words += [name for name in model_files if name]
words += design["files"] + bench["files"]
(out / "files.f").write_text("\n".join(dict.fromkeys(words)) + "\n")
(out / "top").write_text(bench["top"] + "\n")

# RUNS
period = design["clocks"][0]["period_ns"]
for plusargs in bench.get("plusargs") or [""]:
    name = re.sub(r"[^A-Za-z0-9=_.-]+", ",", plusargs.strip().lstrip("+").replace(" +", " ")) or "default"
    print(name, plusargs, f"+period_ns={period}")
