import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="netlist copy for an equivalence job")
parser.add_argument("top")
parser.add_argument("--drop-port", action="append", default=[], help="an output that becomes a wire")
parser.add_argument("--drop-cell", action="append", default=[], help="a master whose instances go")
args = parser.parse_args()

text = sys.stdin.read()
start = re.search(r"^module\s+" + re.escape(args.top) + r"\b", text, re.M)
if not start:
    sys.exit(f"eq_netlist: no module {args.top}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

# PORTS
header_end = body.index(";") + 1
open_at = body.index("(")
close_at = body.rindex(")", 0, header_end)
ports = [name.strip() for name in body[open_at + 1:close_at].split(",")]
rest = body[header_end:]
for port in args.drop_port:
    if port not in ports and "\\" + port not in ports:
        sys.exit(f"eq_netlist: {args.top} has no port {port}")
    ports = [name for name in ports if name.lstrip("\\") != port]
    rest, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", r"wire\1", rest)
    if not count:
        sys.exit(f"eq_netlist: no declaration of output {port}")
header = body[:open_at + 1] + ", ".join(ports) + body[close_at:header_end]

# PHYSICAL CELLS
dropped = 0
if args.drop_cell:
    kept = []
    for statement in re.split(r"(?<=;)", rest):
        words = statement.split()
        if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cell):
            dropped += 1
            continue
        kept.append(statement)
    rest = "".join(kept)
print(f"eq_netlist: {args.top}: {len(args.drop_port)} ports made wires, {dropped} cells dropped", file=sys.stderr)
sys.stdout.write(text[:start.start()] + header + rest + text[end:])
