import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="holds each level's synthesized netlist to the plan's flop and SLVT limits")
parser.add_argument("summaries", nargs="+", help="LEVEL=summary.txt from the synthesis cell summary")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--max-flops", type=int, default=4200, help="flops a level may hold")
args = parser.parse_args()

MAX_FLOPS = args.max_flops
MAX_SLVT_PCT = 35.0

# OPEN ITEMS
pending = set()
path = pathlib.Path(args.pending)
if path.exists():
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            pending.add(words[0])

failed = []
for entry in args.summaries:
    level, _, name = entry.partition("=")
    figures = {}
    for line in pathlib.Path(name).read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    for key in ("cells", "flops", "slvt_pct"):
        if key not in figures:
            sys.exit(f"check_synth: {name} has no {key}")

    # LIMITS
    checks = [
        (f"{level}_flops", figures["flops"] <= MAX_FLOPS, f"{figures['flops']:.0f} flops, at most {MAX_FLOPS}"),
        (f"{level}_slvt", figures["slvt_pct"] <= MAX_SLVT_PCT,
         f"SLVT {figures['slvt_pct']:.1f}% of cells, at most {MAX_SLVT_PCT:.0f}%"),
    ]
    print(f"INFO {level}: {figures['cells']:.0f} cells")
    for key, good, text in checks:
        if good:
            print(f"PASS {key}: {text}")
            if key in pending:
                print(f"FAIL {key}: passes, so its row in {args.pending} must go")
                failed.append(key)
        elif key in pending:
            print(f"OPEN {key}: {text}, listed in {args.pending}")
        else:
            print(f"FAIL {key}: {text}")
            failed.append(key)

print(f"check_synth: {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else ""))
sys.exit(1 if failed else 0)
