import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.S | re.X)


class Broken(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Broken(f"unreadable netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "escaped":
            yield match.group()[1:]
        elif match.lastgroup:
            yield match.group()
    if position != len(text):
        raise Broken(f"unreadable netlist text at offset {position}")


# CELL MODELS
# Each leaf cell is known from its simulation model: the direction of every pin, and whether its function is
# a plain buffer, an inverter, a latch or a scan flop.
MODULE_TEXT = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
HEADER_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
GATE = re.compile(r"^\s*(buf|not|altos_latch\w*|altos_dff\w*)\s*\(([^)]*)\)", re.M)


class Cell:
    def __init__(self, name, pins, gates):
        self.name = name
        self.pins = pins
        self.kind = "other"
        inputs = [pin for pin, way in pins.items() if way == "input"]
        outputs = [pin for pin, way in pins.items() if way == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
            gate, wires = gates[0]
            if gate in ("buf", "not") and wires == outputs + inputs:
                self.kind = "buffer" if gate == "buf" else "inverter"
                self.input, self.output = inputs[0], outputs[0]
        if {"SI", "SE", "CLK"} <= set(inputs) and any(gate.startswith("altos_dff") for gate, _ in gates):
            self.kind = "scan_flop"
            self.input = "SI"
            self.output = "QN" if "QN" in outputs else "Q"
        if {"D", "CLK"} == set(inputs) and outputs == ["Q"] and any(gate == "altos_latch" for gate, _ in gates):
            self.kind = "latch"
            self.input, self.output = "D", "Q"


def read_cells(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, header, body in MODULE_TEXT.findall(text):
            pins = dict((pin, way) for way, pin in HEADER_PORT.findall(header))
            for way, names in DIRECTION.findall(body):
                for pin in names.replace(" ", "").split(","):
                    pins[pin] = way
            gates = [(gate, [wire.strip() for wire in wires.split(",")]) for gate, wires in GATE.findall(body)]
            cells[name] = Cell(name, pins, gates)
    return cells


# NETLIST
class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins            # pin name -> list of bit nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}            # signal -> (msb, lsb)
        self.directions = {}        # port -> input or output
        self.instances = []
        self.assigns = []           # (left bits, right bits)

    def bits(self, signal):
        if signal in self.ranges:
            msb, lsb = self.ranges[signal]
            step = -1 if msb >= lsb else 1
            return [f"{signal}[{index}]" for index in range(msb, lsb + step, step)]
        return [signal]

    def port_bits(self, way):
        return [bit for port in self.ports if self.directions.get(port) == way for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise Broken(f"netlist: expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def until(self, stop):
        while self.peek() != stop:
            self.take()
        self.take(stop)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        item = self.take()
        if re.fullmatch(r"\d*'[sS]?[bB][01xXzZ_]+", item):
            digits = item.split("'")[1].lstrip("sS")[1:].replace("_", "")
            width = int(item.split("'")[0] or len(digits))
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if re.fullmatch(r"\d.*", item):
            raise Broken(f"netlist: constant {item} in {module.name} is not binary")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            item = self.take()
            if item == "endmodule":
                return
            if item in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if item != "wire":
                        module.directions[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    self.until(")")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(item, name, pins))


# CHAIN WALK
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.segments = {}
        self.outputs = {}
        for module in modules.values():
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if self.direction(instance, pin) != "input":
                        continue
                    for offset, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((instance, pin, offset))
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    loads.setdefault(source, []).append((None, target, 0))
            self.loads[module.name] = loads

    def direction(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].directions.get(pin)
        cell = self.cells.get(instance.master)
        if cell is None:
            return "input"
        return cell.pins.get(pin)

    def successors(self, module, net):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        if module.name not in self.outputs:
            self.outputs[module.name] = set(module.bits("scan_out"))
        outputs = self.outputs[module.name]
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            bit, inverters, buffers = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                found.append(("port", bit, inverters, buffers, None))
            for instance, pin, offset in self.loads[module.name].get(bit, []):
                if instance is None:
                    stack.append((pin, inverters, buffers))
                    continue
                if instance.master in self.modules:
                    child = self.modules[instance.master]
                    port_bit = child.bits(pin)[offset]
                    segment = self.segment(child, port_bit)
                    if segment is not None:
                        found.append(("block", instance, inverters, buffers, segment))
                    continue
                cell = self.cells.get(instance.master)
                if cell is None:
                    continue
                if cell.kind in ("scan_flop", "latch") and pin == cell.input:
                    found.append((cell.kind, instance, inverters, buffers, None))
                elif cell.kind in ("buffer", "inverter") and pin == cell.input:
                    output = instance.pins.get(cell.output) or []
                    if output:
                        if cell.kind == "inverter":
                            stack.append((output[0], inverters + 1, buffers))
                        else:
                            stack.append((output[0], inverters, buffers + 1))
        return found

    def segment(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.segments:
            self.segments[key] = None
            if self.successors(module, port_bit):
                self.segments[key] = self.walk(module, port_bit, f"{module.name}/{port_bit}")
        return self.segments[key]

    def walk(self, module, net, start):
        elements = []               # (kind, path, clock net)
        counts = {"inverters": 0, "buffers": 0, "inverting_flops": 0}
        visited = set()
        while True:
            found = self.successors(module, net)
            if not found:
                raise Broken(f"{start}: chain open after {len(elements)} elements in {module.name}, "
                             f"net {net} reaches no scan input, latch or output port")
            if len(found) > 1:
                names = ", ".join(item[1] if isinstance(item[1], str) else item[1].name for item in found)
                raise Broken(f"{start}: chain forks after {len(elements)} elements at net {net} into {names}")
            kind, target, inverters, buffers, child = found[0]
            counts["inverters"] += inverters
            counts["buffers"] += buffers
            if kind == "port":
                return {"elements": elements, "out": target, **counts}
            if id(target) in visited:
                raise Broken(f"{start}: chain loops back to {target.name}")
            visited.add(id(target))
            if kind == "block":
                for child_kind, path, clock in child["elements"]:
                    elements.append((child_kind, f"{target.name}/{path}", clock))
                for key in counts:
                    counts[key] += child[key]
                inner = self.modules[target.master]
                name = child["out"].partition("[")[0]
                bits = inner.bits(name)
                net = (target.pins.get(name) or [None] * len(bits))[bits.index(child["out"])]
            else:
                cell = self.cells[target.master]
                clock = (target.pins.get("CLK") or ["?"])[0]
                elements.append((kind, target.name, clock))
                if kind == "scan_flop" and cell.output == "QN":
                    counts["inverting_flops"] += 1
                net = (target.pins.get(cell.output) or [None])[0]
            if net is None or net.startswith("1'b"):
                raise Broken(f"{start}: chain open at the output of {target.name}")


def port_index(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# OUTPUTS
def write_includes(out, top, chains, clocks):
    lines = []
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    lines.append(f"localparam int CHAINS = {count};")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};")
    lines.append(f"localparam int LONGEST = {max(chain['length'] for chain in chains)};")
    lines.append(f"localparam string LEVEL = \"{top.name}\";")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    driven = {"scan_in": "scan_in", "scan_en": "1'b1", "scan_mode": "1'b1"}
    driven.update({clock: clock for clock in clocks})
    connections = []
    for port in top.ports:
        way = top.directions.get(port)
        if port == "scan_out":
            connections.append(f"    .{port} (scan_out)")
        elif way == "input":
            connections.append(f"    .{port} ({driven.get(port, chr(39) + '0')})")
        else:
            connections.append(f"    .{port} ()")
    instance = [f"{top.name} dut (", ",\n".join(connections), ");"]
    (out / "scan_dut.svh").write_text("\n".join(instance) + "\n")


def trace(args):
    cells = read_cells(args.cells)
    modules = {}
    for path in args.netlist:
        modules.update(Parser(pathlib.Path(path).read_text()).modules())
    if args.top not in modules:
        raise Broken(f"no module {args.top} in {' '.join(args.netlist)}")
    missing = sorted({instance.master for module in modules.values() for instance in module.instances
                      if instance.master not in modules and instance.master not in cells})
    design = Design(modules, cells)
    top = modules[args.top]
    inputs = [bit for bit in top.port_bits("input") if port_index(bit)[0] == "scan_in"]
    if not inputs:
        raise Broken(f"{args.top} has no scan_in port")
    chains = []
    failures = []
    for bit in sorted(inputs, key=lambda bit: port_index(bit)[1]):
        index = port_index(bit)[1]
        try:
            walked = design.walk(top, bit, bit)
        except Broken as problem:
            failures.append(str(problem))
            continue
        if walked["out"] != f"scan_out[{index}]":
            failures.append(f"{bit}: chain ends at {walked['out']}, not scan_out[{index}]")
            continue
        flops = [element for element in walked["elements"] if element[0] == "scan_flop"]
        latches = [element for element in walked["elements"] if element[0] == "latch"]
        chains.append({"index": index, "in": bit, "out": walked["out"], "length": len(flops),
                       "latches": len(latches), "inversions": walked["inverters"] + walked["inverting_flops"],
                       "inverters": walked["inverters"], "buffers": walked["buffers"],
                       "elements": walked["elements"]})

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = [f"{'chain':>5}  {'in':<12} {'out':<13} {'flops':>5} {'latches':>7} {'inverters':>9} "
              f"{'buffers':>7}  output"]
    for chain in chains:
        report.append(f"{chain['index']:>5}  {chain['in']:<12} {chain['out']:<13} {chain['length']:>5} "
                      f"{chain['latches']:>7} {chain['inverters']:>9} {chain['buffers']:>7}  "
                      f"{'inverted' if chain['inversions'] % 2 else 'true'}")
    for problem in failures:
        report.append(f"BROKEN {problem}")
    if missing:
        report.append(f"no model for {', '.join(missing)}")
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    with open(out / "order.txt", "w") as order:
        for chain in chains:
            for position, (kind, path, clock) in enumerate(chain["elements"]):
                order.write(f"{chain['index']} {position} {kind} {path} {clock}\n")
    print("\n".join(report))
    if failures or missing or not chains:
        return 1
    write_includes(out, top, chains, args.clock)
    return 0


# BROKEN CHAINS
# A copy of a netlist with one flop of a traced chain changed: its scan input left open (open_si) or its scan
# enable tied low (tie_se). The flop is found by chain and position, so the case survives a new layout.
def patch(args):
    order = [line.split() for line in pathlib.Path(args.order).read_text().splitlines()]
    flops = [line for line in order if line[0] == str(args.chain) and line[2] == "scan_flop"]
    if args.position >= len(flops):
        raise Broken(f"chain {args.chain} has {len(flops)} flops, no position {args.position}")
    path = flops[args.position][3]
    name = path.split("/")[-1]
    pin = {"open_si": "SI", "tie_se": "SE"}[args.kind]
    value = {"open_si": "", "tie_se": "1'b0"}[args.kind]
    text = pathlib.Path(args.netlist).read_text()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        found = re.search(rf"\s{re.escape(name)}\s*\(", text)
    else:
        found = re.search(rf"\s\\{re.escape(name)}\s+\(", text)
    if found is None:
        raise Broken(f"instance {name} not found in {args.netlist}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^()]*)\)", f".{pin}({value})", statement)
    if count != 1:
        raise Broken(f"pin {pin} of {name} not found")
    pathlib.Path(args.output).write_text(text[:start] + changed + text[end:])
    print(f"{args.kind}: {pin} of {path}, flop {args.position} of chain {args.chain}, in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift bench's "
                                                 "chain table, or break one chain in a copy of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace")
    traced.add_argument("--top", required=True)
    traced.add_argument("--cells", nargs="+", required=True, help="simulation models of the leaf cells")
    traced.add_argument("--clock", action="append", default=[], help="clock port that the bench drives")
    traced.add_argument("--out", required=True)
    traced.add_argument("--netlist", action="append", required=True, help="netlist, once a file")
    broken = commands.add_parser("patch")
    broken.add_argument("--order", required=True, help="order.txt of a trace")
    broken.add_argument("--kind", choices=["open_si", "tie_se"], required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--position", type=int, required=True)
    broken.add_argument("netlist")
    broken.add_argument("output")
    args = parser.parse_args()
    try:
        return trace(args) if args.command == "trace" else patch(args)
    except Broken as problem:
        print(f"BROKEN {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
