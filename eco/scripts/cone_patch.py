#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(/\*.*?\*/)|(//[^\n]*)|(\S)",
                   re.S)
KIT_CELL = re.compile(r"^(?P<base>[A-Z0-9]+?)(?P<drive>x\d*p?\d+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")


class PatchError(Exception):
    pass


# LEF PINS
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


# NETLIST
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.lef_pins = lef_pins
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self.register_view = {}
        self.parse(open(path).read())
        self.drivers = {}
        self.loads = defaultdict(list)
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if net is None:
                    continue
                if self.direction(inst, pin) == "output":
                    if net in self.drivers:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, word, const, number, block, line, punct = match.groups()
            if block or line:
                continue
            if escaped is not None:
                yield ("id", escaped)
            elif word is not None:
                yield ("id", word)
            elif const is not None:
                yield ("const", const)
            elif number is not None:
                yield ("num", number)
            else:
                yield ("p", punct)

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def constant_bits(self, text):
        width, value = text.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base != "b":
            number = int(digits, {"h": 16, "d": 10}[base])
            digits = format(number, "b").zfill(int(width))
        return ["1'b" + digit for digit in digits.zfill(int(width))[-int(width):]]

    def expression(self, tokens, position):
        kind, value = tokens[position]
        if kind == "p" and value == "{":
            result = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                result += part
                kind, value = tokens[position]
                position += 1
                if value == "}":
                    return result, position
                if value != ",":
                    raise PatchError(f"{self.path}: unexpected {value} in a concatenation")
        if kind == "const":
            return self.constant_bits(value), position + 1
        if kind == "id":
            name = value
            position += 1
            if tokens[position] == ("p", "["):
                msb = int(tokens[position + 1][1])
                if tokens[position + 2] == ("p", ":"):
                    lsb = int(tokens[position + 3][1])
                    return self.bits(name, msb, lsb), position + 5
                return [f"{name}[{msb}]"], position + 3
            return self.bits(name), position
        raise PatchError(f"{self.path}: unexpected {value} in an expression")

    def parse(self, text):
        tokens = list(self.tokens(text))
        position = 0
        while tokens[position] != ("id", "module"):
            position += 1
        while tokens[position] != ("p", ";"):
            position += 1
        position += 1
        while position < len(tokens):
            kind, value = tokens[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == ("p", "["):
                    msb = int(tokens[position + 1][1])
                    lsb = int(tokens[position + 3][1])
                    position += 5
                names = []
                while tokens[position] != ("p", ";"):
                    if tokens[position][0] == "id":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                for name in names:
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    if value == "input":
                        self.inputs += self.bits(name)
                    elif value == "output":
                        self.outputs += self.bits(name)
                continue
            if value == "assign":
                left, position = self.expression(tokens, position + 1)
                if tokens[position] != ("p", "="):
                    raise PatchError(f"{self.path}: unexpected assign")
                right, position = self.expression(tokens, position + 1)
                position += 1
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            if kind == "id":
                master = value
                name = tokens[position + 1][1]
                position += 2
                if tokens[position] != ("p", "("):
                    raise PatchError(f"{self.path}: unexpected {tokens[position][1]} after {master} {name}")
                inst = Instance(master, name)
                position += 1
                while tokens[position] != ("p", ")"):
                    if tokens[position] == ("p", ","):
                        position += 1
                        continue
                    if tokens[position] != ("p", "."):
                        raise PatchError(f"{self.path}: positional connection on {name}")
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position] == ("p", ")"):
                        bits = []
                    else:
                        bits, position = self.expression(tokens, position)
                    position += 1
                    self.connect(inst, pin, bits)
                position += 2
                if name in self.instances:
                    raise PatchError(f"{self.path}: two instances named {name}")
                self.instances[name] = inst
                continue
            raise PatchError(f"{self.path}: unexpected {value}")

    def connect(self, inst, pin, bits):
        pins = self.lef_pins.get(inst.master)
        if pins is None:
            raise PatchError(f"{self.path}: no LEF for {inst.master}")
        if pin in pins:
            if len(bits) > 1:
                raise PatchError(f"{self.path}: {inst.name}/{pin} takes one bit")
            inst.pins[pin] = bits[0] if bits else None
            return
        width = len([name for name in pins if name.startswith(pin + "[")])
        if width == 0 or (bits and len(bits) != width):
            raise PatchError(f"{self.path}: {inst.name}/{pin} does not match {inst.master}'s LEF")
        for offset, bit in enumerate(bits):
            inst.pins[f"{pin}[{width - 1 - offset}]"] = bit

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise PatchError(f"{self.path}: assign loop at {net}")
        return net

    def direction(self, inst, pin):
        return self.lef_pins[inst.master].get(pin.split("[")[0] if pin not in self.lef_pins[inst.master] else pin,
                                               "input")

    def functions_known(self, inst, functions):
        return inst.master in functions

    def kind(self, inst):
        if inst.master not in self.lef_pins or not KIT_CELL.match(inst.master):
            return "macro"
        if "CLK" in self.lef_pins[inst.master]:
            return "register"
        return "gate"


def function(master):
    match = KIT_CELL.match(master)
    return match.group("base") if match else master


def register_key(name):
    """The RTL register of a flop, without the cell kind that synthesis appends (a lockup latch keeps its name)."""
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name)


# CELL FUNCTIONS
def read_liberty_functions(paths):
    """Output functions of the kit's cells, by cell, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_expression(match.group(1))
    return functions


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+()]|\S", text)
    position = 0

    def alternatives():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def product():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] not in "+)":
            if tokens[position] == "*":
                position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = alternatives()
            position += 1
            return inner
        if token in ("0", "1"):
            return ("constant", int(token))
        if not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"unexpected {token} in Liberty function {text}")
        return ("pin", token)

    tree = alternatives()
    if position != len(tokens):
        raise PatchError(f"unparsed Liberty function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    parts = [evaluate(part, values, mask) for part in tree[1:]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        else:
            result |= part
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "constant":
        return "true" if tree[1] else "false"
    if kind == "pin":
        return names[tree[1]]
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return "(" + kind + " " + " ".join(smt(part, names) for part in tree[1:]) + ")"


# RANDOM SIMULATION
# Registers, ports and macro outputs take the same random words on both
# sides, keyed by name; a register's state is shared, so Q and QN agree.
class Simulation:
    def __init__(self, netlist, functions, seeds, width):
        self.netlist = netlist
        self.functions = functions
        self.seeds = seeds
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random.getrandbits(self.width)
        return self.seeds[key]

    def net(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            value = self.mask if net == "1'b1" else 0
        elif net in netlist.drivers:
            inst, pin = netlist.drivers[net]
            kind = netlist.kind(inst)
            if kind == "register":
                key = register_key(inst.name)
                state = self.seed(("state", key))
                value = state if netlist.register_view.get(key, (None, pin))[1] == "Q" else self.mask ^ state
            elif kind == "macro":
                value = self.seed(("macro", inst.name, pin))
            else:
                tree = self.functions.get(inst.master, {}).get(pin)
                if tree is None:
                    raise PatchError(f"no Liberty function for {inst.master}/{pin}")
                inputs = {name: self.net(bit) for name, bit in inst.pins.items()
                          if bit is not None and netlist.direction(inst, name) != "output"}
                value = evaluate(tree, inputs, self.mask)
        elif net in netlist.inputs:
            value = self.seed(("port", net))
        else:
            raise PatchError(f"{netlist.path}: net {net} has no driver")
        self.values[net] = value
        return value


# PROOF
# Endpoints that the simulation could not tell apart are proved equal by an
# SMT solver, with the same cut points on both sides. An undecided endpoint
# counts as changed, which copies a cone that was not needed but is never
# wrong.
class Formula:
    def __init__(self, netlist, functions, tag, cuts, lines):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.cuts = cuts
        self.lines = lines
        self.names = {}

    def cut(self, key):
        if key not in self.cuts:
            self.cuts[key] = f"c{len(self.cuts)}"
            self.lines.append(f"(declare-const {self.cuts[key]} Bool)")
        return self.cuts[key]

    def net(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.names:
            return self.names[net]
        if net.startswith("1'b"):
            name = "true" if net == "1'b1" else "false"
        elif net in netlist.drivers:
            inst, pin = netlist.drivers[net]
            kind = netlist.kind(inst)
            if kind == "register":
                key = register_key(inst.name)
                state = self.cut(("state", key))
                name = state if netlist.register_view.get(key, (None, pin))[1] == "Q" else f"(not {state})"
            elif kind == "macro":
                name = self.cut(("macro", inst.name, pin))
            else:
                inputs = {pin_name: self.net(bit) for pin_name, bit in inst.pins.items()
                          if bit is not None and netlist.direction(inst, pin_name) != "output"}
                name = f"{self.tag}{len(self.names)}"
                self.lines.append(f"(define-fun {name} () Bool {smt(self.functions[inst.master][pin], inputs)})")
        elif net in netlist.inputs:
            name = self.cut(("port", net))
        else:
            raise PatchError(f"{netlist.path}: net {net} has no driver")
        self.names[net] = name
        return name


def prove(old, new, functions, pairs, solver, timeout_ms):
    lines = [f"(set-option :timeout {timeout_ms})"]
    cuts = {}
    old_formula = Formula(old, functions, "o", cuts, lines)
    new_formula = Formula(new, functions, "n", cuts, lines)
    for old_net, new_net in pairs:
        left = old_formula.net(old_net)
        right = new_formula.net(new_net)
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise PatchError(f"the solver gave {len(answers)} answers for {len(pairs)} endpoints: "
                         f"{result.stderr.strip()[:300]}")
    return answers


# CONE SIGNATURES
# Two nets carry the same function when their gates, pins and inputs match
# down to registers, ports and macro pins. Buffers pass their input's
# signature, and cells count by function, not by size or threshold flavour.
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def net(self, netlist, net, memo, stack=()):
        net = netlist.resolve(net)
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            result = self.intern(("constant", net))
        elif net in netlist.drivers:
            inst, pin = netlist.drivers[net]
            kind = netlist.kind(inst)
            if kind == "register":
                key = register_key(inst.name)
                view = netlist.register_view.get(key, (function(inst.master), pin))
                result = self.intern(("register", key) + view)
            elif kind == "macro":
                result = self.intern(("macro", inst.name, pin))
            elif function(inst.master) == "BUF" or self.inverter_pair(netlist, inst):
                if net in stack:
                    raise PatchError(f"{netlist.path}: combinational loop at {net}")
                if function(inst.master) == "INV":
                    inst = netlist.drivers[netlist.resolve(inst.pins["A"])][0]
                result = self.net(netlist, inst.pins["A"], memo, stack + (net,))
            elif function(inst.master).startswith("TIE"):
                result = self.intern(("constant", "1'b1" if function(inst.master) == "TIEHI" else "1'b0"))
            else:
                if net in stack:
                    raise PatchError(f"{netlist.path}: combinational loop at {net}")
                inputs = tuple((pin_name, self.net(netlist, bit, memo, stack + (net,)))
                               for pin_name, bit in sorted(inst.pins.items())
                               if bit is not None and netlist.direction(inst, pin_name) != "output")
                result = self.intern(("gate", function(inst.master), pin, inputs))
        elif net in netlist.inputs:
            result = self.intern(("port", net))
        else:
            raise PatchError(f"{netlist.path}: net {net} has no driver")
        memo[net] = result
        return result

    @staticmethod
    def inverter_pair(netlist, inst):
        if function(inst.master) != "INV":
            return False
        driver = netlist.drivers.get(netlist.resolve(inst.pins["A"]))
        return driver is not None and netlist.kind(driver[0]) == "gate" and function(driver[0].master) == "INV"


def endpoints(netlist):
    """Every pin that takes a cone: register inputs, macro inputs and output ports."""
    found = {}
    for inst in netlist.instances.values():
        kind = netlist.kind(inst)
        if kind == "gate":
            continue
        for pin, net in inst.pins.items():
            if net is None or netlist.direction(inst, pin) == "output":
                continue
            if kind == "register":
                found[("register", register_key(inst.name), pin)] = net
            else:
                found[("macro", inst.name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists register by register and "
                                     "write the cones that the layout must take on.")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 from its input")
    parser.add_argument("--timeout-ms", type=int, default=20000, help="time limit of each proof")
    parser.add_argument("--words", type=int, default=1024, help="random patterns of the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True, help="changed registers and cone sizes")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    signatures = Signatures()
    old_memo = {}
    new_memo = {}

    # REGISTERS ON BOTH SIDES
    registers = {}
    for netlist, side in ((old, "old"), (new, "new")):
        for inst in netlist.instances.values():
            if netlist.kind(inst) != "register":
                continue
            key = register_key(inst.name)
            if side in registers.setdefault(key, {}):
                raise PatchError(f"{netlist.path}: two registers named {key}")
            registers[key][side] = inst
    macros_old = {inst.name: inst.master for inst in old.instances.values() if old.kind(inst) == "macro"}
    macros_new = {inst.name: inst.master for inst in new.instances.values() if new.kind(inst) == "macro"}
    if macros_old != macros_new:
        raise PatchError("the macros differ between the netlists")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise PatchError("the ports differ between the netlists")

    # CHANGED ENDPOINTS
    # An endpoint keeps its cone when both sides have the same structure, or
    # when the solver proves them equal over the same registers, ports and
    # macro pins. Random words first sort out most of those that differ.
    for key, sides in registers.items():
        if len(sides) == 2 and function(sides["old"].master) != function(sides["new"].master):
            raise PatchError(f"register {key} is a {sides['old'].master} in one netlist and a "
                             f"{sides['new'].master} in the other")
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    candidates = []
    same_structure = 0
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            changed.append(end)
        elif signatures.net(old, old_ends[end], old_memo) == signatures.net(new, net, new_memo):
            same_structure += 1
        else:
            candidates.append(end)
    random.seed(args.seed)
    seeds = {}
    old_simulation = Simulation(old, functions, seeds, args.words)
    new_simulation = Simulation(new, functions, seeds, args.words)
    to_prove = []
    for end in candidates:
        if old_simulation.net(old_ends[end]) == new_simulation.net(new_ends[end]):
            to_prove.append(end)
        else:
            changed.append(end)
    simulated_apart = len(changed)
    answers = prove(old, new, functions, [(old_ends[end], new_ends[end]) for end in to_prove], args.solver,
                    args.timeout_ms) if to_prove else []
    undecided = []
    proved = answers.count("unsat")
    for end, answer in zip(to_prove, answers):
        if answer != "unsat":
            changed.append(end)
        if answer == "unknown":
            undecided.append(end)
    changed.sort()
    added = sorted(key for key, sides in registers.items() if "old" not in sides)
    removed = sorted(key for key, sides in registers.items() if "new" not in sides)
    for end in changed:
        if end[0] == "register" and end[2] == "CLK" and end[1] not in added:
            raise PatchError(f"the clock of register {end[1]} changed")
    for key in added:
        inst = registers[key]["new"]
        if function(inst.master) not in ("DFFHQN", "DFFHQ"):
            raise PatchError(f"new register {inst.name} is a {inst.master}, which has no scan twin")
        if inst.pins.get("CLK") not in new.inputs:
            raise PatchError(f"new register {inst.name} is not clocked from a port")

    # LAYOUT NETS
    # The routed netlist is read with each register's output as the old
    # netlist has it (a scan flop keeps the polarity of the flop it replaced).
    # A net there whose cone matches a new net's cone exactly carries the same
    # function and is used as it is.
    layout = Netlist(args.layout, lef_pins)
    for inst in layout.instances.values():
        key = register_key(inst.name)
        if layout.kind(inst) == "register" and key in registers and "old" in registers[key]:
            old_register = registers[key]["old"]
            outputs = [pin for pin, bit in old_register.pins.items()
                       if bit is not None and old.direction(old_register, pin) == "output"]
            layout.register_view[key] = (function(old_register.master), outputs[0] if outputs else "QN")
    missing = sorted(set(layout.register_view) ^ {key for key, sides in registers.items() if "old" in sides})
    if missing:
        raise PatchError(f"{len(missing)} registers of the old netlist are missing from the layout, "
                         f"such as {missing[0]}")
    layout_memo = {}
    layout_index = {}
    for net, (inst, pin) in sorted(layout.drivers.items(), key=lambda item: item[1][0].name):
        if layout.kind(inst) == "gate" and function(inst.master) in ("BUF", "TAPCELL"):
            continue
        if layout.kind(inst) == "gate" and not layout.functions_known(inst, functions):
            continue
        layout_index.setdefault(signatures.net(layout, net, layout_memo), (inst.name, pin))

    # CONES OF THE NEW NETLIST
    # Each changed endpoint's cone is walked back to registers, ports, macro
    # pins and nets of the layout with the same cone. Gates met on the way
    # are created under new names; buffers of the new netlist are looked
    # through.
    cells = {}
    nets = {}
    order = []

    def source(net):
        net = new.resolve(net)
        if net.startswith("1'b"):
            raise PatchError(f"constant {net} in the new netlist; only tie cells are handled")
        if net in nets:
            return nets[net]
        signature = signatures.net(new, net, new_memo)
        if signature in layout_index:
            nets[net] = ("pin",) + layout_index[signature]
            return nets[net]
        if net in new.drivers:
            inst, pin = new.drivers[net]
            kind = new.kind(inst)
            if kind == "register":
                key = register_key(inst.name)
                if key not in added:
                    raise PatchError(f"register {inst.name} is missing from the layout")
                reference = ("new_register", inst.name)
            elif kind == "macro":
                raise PatchError(f"macro pin {inst.name}/{pin} is missing from the layout")
            elif function(inst.master) == "BUF":
                reference = source(inst.pins["A"])
            else:
                reference = ("net", f"{args.prefix}net_{len(nets)}")
                nets[net] = reference
                if inst.name not in cells:
                    cells[inst.name] = f"{args.prefix}cell_{len(cells)}"
                    for pin_name, bit in sorted(inst.pins.items()):
                        if bit is not None and new.direction(inst, pin_name) != "output":
                            source(bit)
                    order.append(inst)
                return reference
        elif net in new.inputs:
            reference = ("port", net)
        else:
            raise PatchError(f"net {net} has no driver in the new netlist")
        nets[net] = reference
        return reference

    connections = []
    for end in changed:
        if end[0] == "register" and end[2] == "CLK":
            continue
        connections.append((end, source(new_ends[end])))

    # Outputs of copied gates that nothing in the cones reads stay open.
    lines = []
    for key in added:
        inst = registers[key]["new"]
        lines.append(f"register {inst.name} {inst.master} {inst.pins['CLK']}")
    for inst in order:
        lines.append(f"cell {cells[inst.name]} {inst.master} {inst.name}")
    for inst in order:
        for pin_name, bit in sorted(inst.pins.items()):
            if bit is None:
                continue
            if new.direction(inst, pin_name) == "output":
                reference = nets.get(new.resolve(bit))
                if reference is None or reference[0] != "net":
                    continue
            else:
                reference = source(bit)
            lines.append(f"pin {cells[inst.name]} {pin_name} " + " ".join(reference))
    for end, reference in connections:
        if end[0] == "register":
            sides = registers[end[1]]
            target = ("register", sides["old"].name if "old" in sides else sides["new"].name, end[2],
                      function(sides["new"].master))
        else:
            target = end
        lines.append("end " + " ".join(target) + " " + " ".join(reference))
    for key in removed:
        lines.append(f"remove {registers[key]['old'].name}")
    with open(args.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    # REPORT
    with open(args.report, "w") as report:
        report.write(f"old netlist {args.old}: {len(old.instances)} instances\n")
        report.write(f"new netlist {args.new}: {len(new.instances)} instances\n")
        changed_registers = sorted({end[1] for end in changed if end[0] == "register"} - set(added))
        report.write(f"changed registers {len(changed_registers)}\n")
        for key in changed_registers:
            report.write(f"  changed {registers[key]['old'].name}\n")
        report.write(f"new registers {len(added)}\n")
        for key in added:
            report.write(f"  new {registers[key]['new'].name} {registers[key]['new'].master}\n")
        report.write(f"removed registers {len(removed)}\n")
        for key in removed:
            report.write(f"  removed {registers[key]['old'].name}\n")
        other = [end for end in changed if end[0] != "register"]
        report.write(f"changed macro pins and output ports {len(other)}\n")
        for end in other:
            report.write("  changed " + " ".join(end) + "\n")
        report.write(f"endpoints {len(new_ends)}: {same_structure} of the same structure, "
                     f"{proved} proved equal, {simulated_apart} told apart by simulation, "
                     f"{answers.count('sat')} by the solver, {len(undecided)} undecided\n")
        for end in undecided:
            report.write("  undecided " + " ".join(end) + "\n")
        reused = sorted({reference for reference in nets.values() if reference[0] == "pin"})
        report.write(f"gates copied {len(order)}, layout pins read {len(reused)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
