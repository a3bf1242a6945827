import re
import sys

module, ports = sys.argv[1], set(sys.argv[2:])
text = sys.stdin.read()
start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
if not start:
    sys.exit(f"drop_ports: no module {module}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

header_end = body.index(";") + 1
header = body[:header_end]
for port in ports:
    header, count = re.subn(r"(\(|,)\s*\\?" + re.escape(port) + r"\s*(?=,|\))", r"\1", header)
    if not count:
        sys.exit(f"drop_ports: {module} has no port {port}")
header = re.sub(r"\(\s*,", "(", header)
header = re.sub(r",\s*\)", ")", header)
rest = body[header_end:]
for port in ports:
    rest, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", r"wire\1", rest)
    if not count:
        sys.exit(f"drop_ports: no declaration of output {port}")
sys.stdout.write(text[:start.start()] + header + rest + text[end:])
