#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BEGIN = "# BEGIN REMOVED CELLS"
END = "# END REMOVED CELLS"

parser = argparse.ArgumentParser(description="writes the cells that the ECO removed into the except list of a "
                                 "sign-off configuration's [frozen] table")
parser.add_argument("changes", help="change list of the layout ECO: added or removed, name, master")
parser.add_argument("config", help="configuration whose lines between the two markers are rewritten")
args = parser.parse_args()

removed = []
for line in pathlib.Path(args.changes).read_text().splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "removed":
        removed.append(words[1].replace("\\", ""))
if len(set(removed)) != len(removed):
    sys.exit(f"frozen_except: {args.changes} names a removed cell twice")

# The names are written as sign-off prints them, ten to a line, in the change list's order.
lines = ["except = ["]
for start in range(0, len(removed), 10):
    names = ", ".join(f'"{name}"' for name in removed[start:start + 10])
    lines.append(f"  {names}" + ("," if start + 10 < len(removed) else ""))
lines.append("]")

config = pathlib.Path(args.config)
text = config.read_text()
found = re.search(rf"^{re.escape(BEGIN)}.*?\n(.*?)^{re.escape(END)}", text, re.M | re.S)
if not found:
    sys.exit(f"frozen_except: {args.config} has no lines between '{BEGIN}' and '{END}'")
block = "\n".join(lines) + "\n"
if found.group(1) == block:
    print(f"frozen_except: {args.config} lists the {len(removed)} removed cells of {args.changes}")
    sys.exit(0)
config.write_text(text[:found.start(1)] + block + text[found.end(1):])
print(f"frozen_except: wrote the {len(removed)} removed cells of {args.changes} into {args.config}")
