#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[1] / "tests" / "scan"))

import scan_chains                  # noqa: E402
import sdc_ports                    # noqa: E402

CHAINS = 20
CHAIN_LIMIT = 1100                  # the specification's longest chain
MACROS = 18
CYCLE_LIMIT = 50000                 # the specification's bound on a full BIST run
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MACRO_CELLS = ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x256")
MODES = ("shift", "func", "bist")
SCAN_PORTS = ("scan_en", "scan_mode", "scan_in", "scan_out")
BIST_PORTS = ("bist_mode", "bist_start", "bist_done", "bist_fail")


class Problem(Exception):
    pass


def chain_home(index):
    """Chains 4n to 4n+3 are stitched in slice n and the rest in the spine."""
    return SLICES[index // 4] if index < 4 * len(SLICES) else "spine"


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


# NETLIST CONNECTIVITY
# Drivers of every net, from the cells' pin directions, so that clock nets and fail flags can be followed
# backwards to their source.
class Netlist:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.drivers = {}
        self.assigned = {}
        for module in modules.values():
            drivers = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if self.direction(instance, pin) == "output":
                        for offset, bit in enumerate(bits):
                            drivers[bit] = (instance, pin, offset)
            self.drivers[module.name] = drivers
            self.assigned[module.name] = {left: right for lefts, rights in module.assigns
                                          for left, right in zip(lefts, rights)}
        self.children = {instance.name: instance for instance in self.top.instances if instance.master in modules}
        self.roots = {}

    def direction(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].directions.get(pin)
        cell = self.cells.get(instance.master)
        return cell.pins.get(pin) if cell else None

    def is_sequential(self, instance):
        cell = self.cells.get(instance.master)
        return cell is None or "CLK" in cell.pins

    def parent_net(self, child, port_bit):
        """The top's net on a port bit of a slice instance."""
        module = self.modules[child.master]
        name = port_bit.partition("[")[0]
        bits = module.bits(name)
        return (child.pins.get(name) or [None] * len(bits))[bits.index(port_bit)]

    def clock_root(self, module, net, child=None):
        """The top port that a clock net comes from, through the tree's buffers, inverters and clock gates."""
        key = (module.name, net, child.name if child else None)
        if key in self.roots:
            return self.roots[key]
        start = net
        for _ in range(200):
            if net in self.assigned[module.name]:
                net = self.assigned[module.name][net]
                continue
            if net in module.port_bits("input"):
                if child is None:
                    self.roots[key] = net
                    return net
                net = self.parent_net(child, net)
                module, child = self.top, None
                continue
            found = self.drivers[module.name].get(net)
            if found is None:
                raise Problem(f"clock net {start} of {module.name} has no driver at {net}")
            instance, pin, _ = found
            cell = self.cells.get(instance.master)
            if cell and cell.kind in ("buffer", "inverter"):
                net = instance.pins[cell.input][0]
            elif cell and pin == "GCLK" and "CLK" in cell.pins:
                net = instance.pins["CLK"][0]
            else:
                raise Problem(f"clock net {start} of {module.name} is driven by {instance.master} {instance.name}")
        raise Problem(f"clock net {start} of {module.name} does not reach a port")

    def sources(self, module, net, depth=12):
        """Sequential cells, slice outputs and ports in the fan-in cone of a net, through combinational cells."""
        found = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            bit, level = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.assigned[module.name]:
                stack.append((self.assigned[module.name][bit], level))
                continue
            if bit in module.port_bits("input"):
                found.add(("port", bit))
                continue
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                continue
            instance, pin, offset = driver
            if instance.master in self.modules:
                found.add((instance.name, self.modules[instance.master].bits(pin)[offset]))
            elif self.is_sequential(instance):
                found.add(("cell", instance.name))
            elif level < depth:
                for other, bits in instance.pins.items():
                    if self.direction(instance, other) == "input":
                        stack += [(item, level + 1) for item in bits]
        return found


def read_design(args):
    cells = scan_chains.read_cells(args.cells)
    # The kit's models are for RVT cells; LVT and SLVT cells have the same pins and functions.
    for name, cell in list(cells.items()):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                cells.setdefault(name[:-1] + flavour, cell)
    modules = {}
    for path in (args.slice_netlist, args.top_netlist):
        modules.update(scan_chains.Parser(pathlib.Path(path).read_text()).modules())
    for name in ("hpt_top", "hpt_slice"):
        if name not in modules:
            raise Problem(f"no module {name} in the netlists")
    return Netlist(modules, cells, "hpt_top")


# SCAN CHAINS
def trace_chains(netlist, problems):
    design = scan_chains.Design(netlist.modules, netlist.cells)
    top = netlist.top
    inputs = sorted((bit for bit in top.port_bits("input") if bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    outputs = [bit for bit in top.port_bits("output") if bit.startswith("scan_out[")]
    if len(inputs) != CHAINS or len(outputs) != CHAINS:
        problems.append(f"hpt_top has {len(inputs)} scan_in and {len(outputs)} scan_out bits, {CHAINS} of each wanted")
    # A slice chain that breaks is reported once, from the slice's own scan input, and then named by every
    # top chain that enters it.
    inside = netlist.modules["hpt_slice"]
    broken_inside = {}
    for bit in inside.port_bits("input"):
        if bit.startswith("scan_in["):
            try:
                design.segment(inside, bit)
            except scan_chains.Broken as broken:
                broken_inside[bit] = str(broken)
    chains = []
    for bit in inputs:
        index = int(bit[8:-1])
        entered = [f"{instance.name}/{netlist.modules[instance.master].bits(pin)[offset]}"
                   for instance, pin, offset in design.loads["hpt_top"].get(bit, [])
                   if instance is not None and instance.master == "hpt_slice"
                   and netlist.modules["hpt_slice"].bits(pin)[offset] in broken_inside]
        if entered:
            port_bit = entered[0].split("/", 1)[1]
            problems.append(f"chain {index} cannot be traced from {entered[0]}: {broken_inside[port_bit]}")
            continue
        try:
            walked = design.walk(top, bit, bit)
        except scan_chains.Broken as broken:
            problems.append(f"chain {index} cannot be traced: {broken}")
            continue
        if walked["out"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {walked['out']}, not at scan_out[{index}]")
            continue
        elements = []
        for kind, path, clock in walked["elements"]:
            child_name, _, leaf = path.rpartition("/")
            child = netlist.children.get(child_name) if child_name else None
            module = netlist.modules[child.master] if child else top
            try:
                root = netlist.clock_root(module, clock, child)
            except Problem as problem:
                problems.append(f"chain {index}: {problem}")
                root = "?"
            elements.append({"kind": kind, "path": path, "clock": root, "home": child_name or "spine"})
        flops = [element for element in elements if element["kind"] == "scan_flop"]
        homes = sorted({element["home"] for element in elements})
        domains = []
        for element in flops:
            if domains and domains[-1][0] == element["clock"]:
                domains[-1][1] += 1
            else:
                domains.append([element["clock"], 1])
        chain = {"index": index, "in": bit, "out": walked["out"], "elements": elements, "flops": len(flops),
                 "homes": homes, "domains": domains,
                 "inverted": (walked["inverters"] + walked["inverting_flops"]) % 2 == 1}
        chains.append(chain)
        if not flops:
            problems.append(f"chain {index} holds no flop")
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {len(flops)} flops, over the limit of {CHAIN_LIMIT}")
        if homes != [chain_home(index)]:
            problems.append(f"chain {index} runs through {', '.join(homes)}, not through {chain_home(index)} alone")
        unknown = [root for root, _ in domains if root not in ("clk", "ring_clk")]
        if unknown:
            problems.append(f"chain {index} has flops on clock {', '.join(sorted(set(unknown)))}")
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains traced, {CHAINS} wanted")
    return chains


def lockup_latches(chains, problems):
    latches = []
    for chain in chains:
        elements = chain["elements"]
        for position, element in enumerate(elements):
            if element["kind"] != "latch":
                continue
            before = [item for item in elements[:position] if item["kind"] == "scan_flop"]
            after = [item for item in elements[position + 1:] if item["kind"] == "scan_flop"]
            latches.append({"chain": chain["index"], "latch": element, "count": len(before),
                            "before": before[-1] if before else None, "after": after[0] if after else None})
    if not any(latch["chain"] == CHAINS - 1 for latch in latches):
        problems.append(f"no lockup latch found on chain {CHAINS - 1}")
    for latch in latches:
        if latch["before"] is None or latch["after"] is None:
            problems.append(f"latch {latch['latch']['path']} on chain {latch['chain']} is not between two flops")
    return latches


# BIST STATUS FROM THE RTL
def sv(path):
    text = pathlib.Path(path).read_text()
    return re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)


def rtl_file(rtl, module):
    found = sorted(rtl.glob(f"**/{module}.sv"))
    if len(found) != 1:
        raise Problem(f"{len(found)} files for module {module} under {rtl}")
    return found[0]


def width(text, name, where):
    match = re.search(rf"\b(?:input|output)?\s*logic\s*(?:\[(\d+):(\d+)\])?\s*\b{name}\b\s*[,;)]", text)
    if not match:
        raise Problem(f"no declaration of {name} in {where}")
    return int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1


def fields(text, concatenation, where):
    """Signals of a concatenation, most significant first, with their bit widths."""
    names = [name.strip() for name in concatenation.split(",")]
    return [(name, width(text, name, where)) for name in names]


def instances(text):
    """Module instances of a file: (module, name, {port: expression}, generate loop or None)."""
    loops = [(match.end(), match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
             for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*"
                                      r"begin\s*:\s*(\w+)", text)]
    found = []
    for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(\s*(\..*?)\);", text, re.S | re.M):
        if match.group(1) in ("module", "function", "if", "for", "case", "assign"):
            continue
        connections = dict((port, expression.strip())
                           for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
        loop = None
        for end, variable, first, last, label in loops:
            if end < match.start() and not re.search(r"\n\s*end\b", text[end:match.start()]):
                loop = (variable, first, last, label)
        found.append((match.group(1), match.group(2), connections, loop))
    return found


def macro_below(rtl, module, port, index):
    """Follow a fail output down the hierarchy to the RAM macro that it reports on."""
    path = []
    while True:
        text = sv(rtl_file(rtl, module))
        macros = [item for item in instances(text) if item[0] in MACRO_CELLS]
        if macros:
            if len(macros) != 1:
                raise Problem(f"{module} holds {len(macros)} RAM macros, one wanted behind {port}")
            path.append(macros[0][1])
            return path, macros[0][0]
        step = None
        for child_module, name, connections, loop in instances(text):
            expression = connections.get(port)
            if expression is None or child_module in MACRO_CELLS:
                continue
            if loop and expression == f"{port}[{loop[0]}]" and loop[1] <= index < loop[2]:
                step = (child_module, f"{loop[3]}[{index}].{name}", connections)
            elif expression == f"{port}[{index}]" or (expression == port and index == 0):
                step = (child_module, name, connections)
        if step is None:
            raise Problem(f"no instance of {module} drives {port}[{index}]")
        child_module, name, connections = step
        path.append(name)
        module = child_module
        if width(sv(rtl_file(rtl, module)), port, module) != 1:
            raise Problem(f"{port} of {module} is not one bit")
        index = 0


def bist_status_map(rtl, netlist_modules):
    """BIST_STATUS bits: (bit, what, macro path as the netlists name it, macro cell)."""
    package = sv(rtl_file(rtl, "hpt_pkg"))
    stop = re.search(r"RING_STOP\s*=\s*\d+'h([0-9a-fA-F]+)", package)
    offset = re.search(r"REG_BIST_STATUS\s*=\s*\d+'h([0-9a-fA-F]+)", package)
    if not stop or not offset:
        raise Problem("RING_STOP or REG_BIST_STATUS not found in hpt_pkg")
    address = int(stop.group(1), 16) << 6 | int(offset.group(1), 16)

    # Register bank: read data, ring copy, crossing and its source
    regs = sv(rtl_file(rtl, "hpt_regs"))
    read = re.search(r"REG_BIST_STATUS\s*:\s*read_data\[(\d+):(\d+)\]\s*=\s*(\w+)\s*;", regs)
    if not read:
        raise Problem("hpt_regs has no read of REG_BIST_STATUS")
    low = int(read.group(2))
    copy = re.search(rf"\b{read.group(3)}\s*<=\s*(\w+)\s*;", regs)
    held = copy and re.search(rf"assign\s*\{{([^}}]*\b{copy.group(1)}\b[^}}]*)\}}\s*=\s*(\w+)\s*;", regs)
    crossing = held and [connections.get("src_data") for _, _, connections, _ in instances(regs)
                         if connections.get("held_data") == held.group(2)]
    source = crossing and re.search(rf"assign\s+{crossing[0]}\s*=\s*\{{([^}}]*)\}}\s*;", regs)
    if not source:
        raise Problem("hpt_regs: BIST_STATUS is not read from a field of the status crossing")

    # The field must sit as far below the crossing's top bit on the source side as on the held side.
    held_names = [name.strip() for name in held.group(1).split(",")]
    above = sum(width(regs, name, "hpt_regs") for name in held_names[:held_names.index(copy.group(1))])
    field = None
    for name in (name.strip() for name in source.group(1).split(",")):
        if above == 0:
            field = name
            break
        above -= width(regs, name, "hpt_regs")
    if field != "st_bist_status":
        raise Problem(f"hpt_regs: BIST_STATUS is read from the field of {field} in the status crossing, "
                      "not from st_bist_status")

    top = sv(rtl_file(rtl, "hpt_top"))
    top_instances = instances(top)
    status_net = [connections.get("st_bist_status") for module, _, connections, _ in top_instances
                  if module == "hpt_regs"]
    controller = [(name, connections) for module, name, connections, _ in top_instances if module == "hpt_bist_ctrl"]
    if len(controller) != 1 or status_net != [controller[0][1].get("bist_status")]:
        raise Problem("hpt_top: st_bist_status of the register bank is not bist_status of the BIST controller")
    controller_name, controller_connections = controller[0]

    # Controller: status word and fail flags
    control = sv(rtl_file(rtl, "hpt_bist_ctrl"))
    status = re.search(r"assign\s+bist_status\s*=\s*\{([^}]*)\}\s*;", control)
    flags = re.search(r"\bfail_flags\s*<=\s*\{([^}]*)\}\s*;", control)
    if not status or not flags:
        raise Problem("hpt_bist_ctrl: bist_status or fail_flags is not a concatenation")
    layout = fields(control, status.group(1), "hpt_bist_ctrl")
    flag_fields = fields(control, flags.group(1), "hpt_bist_ctrl")
    if sum(size for _, size in layout) + low - 1 != int(read.group(1)):
        raise Problem("BIST_STATUS: the read field and bist_status differ in width")

    bits = []
    position = low + sum(size for _, size in layout)
    for name, size in layout:
        position -= size
        if name == "fail_flags":
            flag_position = position + sum(size for _, size in flag_fields)
            for flag_name, flag_size in flag_fields:
                flag_position -= flag_size
                net = controller_connections.get(flag_name)
                for index in range(flag_size):
                    bits.append((flag_position + index, net, index, flag_position + index - position))
        else:
            bits.append((position, name, None, None))

    # Fail flags down to the macros
    mapped = []
    for bit, net, index, flag in sorted(bits):
        if index is None:
            mapped.append({"bit": bit, "what": net.replace("bist_", ""), "path": None, "cell": None})
            continue
        driver = None
        for module, name, connections, _ in top_instances:
            if name == controller_name:
                continue
            for port, expression in connections.items():
                whole = re.fullmatch(rf"{net}(?:\[(\d+):(\d+)\])?", expression)
                if not whole:
                    continue
                high, low_bit = (int(whole.group(1)), int(whole.group(2))) if whole.group(1) else (None, 0)
                if (high is None or low_bit <= index <= high):
                    driver = (module, name, port, index - low_bit)
        if driver is None:
            raise Problem(f"hpt_top: nothing drives {net}[{index}]")
        module, name, port, inner = driver
        path, cell = macro_below(rtl, module, port, inner)
        separator = "/" if module in netlist_modules else "."
        macro_path = name + separator + ".".join(path)
        what = (f"fail, slice {SLICES.index(name)} way RAM {inner}" if name in SLICES
                else f"fail, staging RAM {inner}")
        mapped.append({"bit": bit, "what": what, "path": macro_path, "cell": cell, "port": (name, port, inner),
                       "flag": flag})
    return address, mapped


# NETLIST CHECKS OF THE BIST MAP
def check_macros(netlist, mapped, problems):
    found = {}
    for instance in netlist.top.instances:
        if instance.master in MACRO_CELLS:
            found[instance.name] = instance.master
        elif instance.master in netlist.modules:
            for inner in netlist.modules[instance.master].instances:
                if inner.master in MACRO_CELLS:
                    found[f"{instance.name}/{inner.name}"] = inner.master
    wanted = {entry["path"]: entry["cell"] for entry in mapped if entry["path"]}
    for path, cell in sorted(wanted.items()):
        if path not in found:
            problems.append(f"macro {path} ({cell}) of the BIST_STATUS map is missing from the netlists")
        elif found[path] != cell:
            problems.append(f"macro {path} is a {found[path]}, not a {cell}")
    for path in sorted(set(found) - set(wanted)):
        problems.append(f"macro {path} ({found[path]}) has no BIST_STATUS bit")
    if len(wanted) != MACROS or len(found) != MACROS:
        problems.append(f"{len(wanted)} macros in the BIST_STATUS map and {len(found)} in the netlists, "
                        f"{MACROS} wanted")
    return found


def check_fail_wiring(netlist, mapped, problems):
    """Each fail flag register of the controller must take its bit from the collar that the RTL names."""
    top = netlist.top
    flags = {}
    for instance in top.instances:
        match = re.match(r"u_bist_ctrl\.fail_flags\[(\d+)\]", instance.name)
        if match and "D" in instance.pins:
            flags[int(match.group(1))] = instance
    collar_flops = {}
    for instance in top.instances:
        match = re.match(r"(.*)\.bist_fail\$", instance.name)
        if match:
            collar_flops[instance.name] = match.group(1)
    for entry in (item for item in mapped if item["path"]):
        order = entry["flag"]
        flop = flags.get(order)
        if flop is None:
            problems.append(f"no register u_bist_ctrl.fail_flags[{order}] in hpt_top for bit {entry['bit']}")
            continue
        name, port, inner = entry["port"]
        sources = netlist.sources(top, flop.pins["D"][0])
        collars = {(source[0], source[1]) for source in sources if source[0] in netlist.children
                   and source[1].startswith("bist_fail")}
        collars |= {(collar_flops[source[1]], "flop") for source in sources
                    if source[0] == "cell" and source[1] in collar_flops}
        if name in netlist.children:
            wanted = {(name, f"{port}[{inner}]")}
            child = netlist.modules[netlist.children[name].master]
            way = entry["path"].split("/", 1)[1].rsplit(".", 1)[0]
            inside = {source[1] for source in netlist.sources(child, f"{port}[{inner}]") if source[0] == "cell"}
            if not any(item.startswith(f"{way}.bist_fail$") for item in inside):
                problems.append(f"{port}[{inner}] of hpt_slice does not come from the fail flag of {way}")
        else:
            wanted = {(entry["path"].rsplit(".", 1)[0], "flop")}
        if collars != wanted:
            shown = ", ".join(sorted(f"{a} {b}" for a, b in collars)) or "no fail flag"
            problems.append(f"fail_flags[{order}] (bit {entry['bit']}) takes {shown}, not {entry['path']}")


# BIST LOG
def read_bist_log(path, mapped, problems):
    log = pathlib.Path(path)
    if not log.is_file():
        problems.append(f"{log} missing: run make bist_log")
        return None
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines:
        problems.append(f"{log} has no BENCH PASS line")
    cycles = [int(match.group(1)) for line in lines for match in [re.fullmatch(r"FIGURE bist_cycles (\d+)", line)]
              if match]
    if len(cycles) != 1:
        problems.append(f"{log} has {len(cycles)} FIGURE bist_cycles lines, one wanted")
        return None
    if cycles[0] >= CYCLE_LIMIT:
        problems.append(f"BIST took {cycles[0]} cycles, the limit is {CYCLE_LIMIT}")
    labels = {}
    for line in lines:
        match = re.fullmatch(r"BIST_STATUS bit\s+(\d+) (.*): (\w+)", line)
        if match:
            labels.setdefault(int(match.group(1)), set()).add((match.group(2), match.group(3)))
    for entry in mapped:
        if not entry["path"]:
            continue
        seen = labels.get(entry["bit"], set())
        wanted = entry["what"].replace("fail, ", "")
        if {label for label, _ in seen} != {wanted}:
            problems.append(f"{log}: bit {entry['bit']} is listed as {sorted(seen)}, the RTL gives {wanted}")
        elif {result for _, result in seen} != {"pass"}:
            problems.append(f"{log}: {wanted} did not pass")
    return cycles[0]


# TIMING OF THE TEST PINS
def pin_timing(mode, bits):
    port = mode.ports[bits[0]]
    others = [mode.ports[bit] for bit in bits[1:]]
    same = all(vars(other) | {"name": port.name} == vars(port) for other in others)
    if not same:
        raise Problem(f"{mode.sdc}: the bits of {bits[0].partition('[')[0]} are constrained apart")
    if port.case is not None:
        return f"held at {port.case}"
    parts = []
    if port.clock:
        period = sdc_ports.ns(mode.period(port.clock))
        way = "in" if port.way == "input" else "out"
        low, high = port.delay.get(f"{port.way}_min"), port.delay.get(f"{port.way}_max")
        parts.append(f"{way} {sdc_ports.ns(low)} to {sdc_ports.ns(high)} ns, {port.clock} at {period} ns")
    if port.max_delay is not None:
        parts.append(f"at most {sdc_ports.ns(port.max_delay)} ns, no hold check" if not port.hold_checked
                     else f"at most {sdc_ports.ns(port.max_delay)} ns")
    return ", ".join(parts) if parts else "not timed"


# OUTPUT
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def literal(text):
    return f"``{text}``"


def write(args, chains, latches, address, mapped, cycles, modes, top_ports):
    lines = [f".. Generated by scripts/handoff/port_map.py ({args.make} port_map) from {args.top_netlist}, "
             f"{args.slice_netlist}, the RTL in {args.rtl}/, {args.sdc_dir}/hpt_top.<mode>.sdc and {args.bist_log}. "
             "Do not edit.", ""]
    lines += [f"The scan and BIST tables below are read from the routed netlists of ``hpt_top`` "
              f"(``{args.top_netlist}``, sha256 {digest(args.top_netlist)}) and ``hpt_slice`` "
              f"(``{args.slice_netlist}``, sha256 {digest(args.slice_netlist)}). Every chain is traced flop by "
              f"flop from its ``scan_in`` bit, through the slice instances' scan ports, to its ``scan_out`` bit, "
              f"and each flop's clock is followed back through the clock tree to a top port. Pin timing is "
              f"taken from ``{args.sdc_dir}/hpt_top.<mode>.sdc`` with its port budgets.", ""]

    # Pins
    rows = []
    uses = {"scan_en": "shift enable", "scan_mode": "test mode, bypasses the reset synchronizers",
            "scan_in": "chain inputs", "scan_out": "chain outputs", "bist_mode": "BIST mode",
            "bist_start": "a rising edge in BIST mode starts a run", "bist_done": "the run has finished",
            "bist_fail": "some macro failed in the last run"}
    for name in SCAN_PORTS + BIST_PORTS:
        way, bits = top_ports[name]
        shown = name if len(bits) == 1 else f"{name}[{len(bits) - 1}:0]"
        mode_text = [pin_timing(modes[mode], bits) for mode in MODES]
        port = modes["shift"].ports[bits[0]]
        electrical = f"driver {port.driver}" if way == "input" else f"load {port.load:g} fF"
        rows.append([literal(shown), way, uses[name]] + mode_text + [electrical])
    lines += table("Scan and BIST pins of hpt_top", ["Port", "Direction", "Use", "shift (100 MHz)", "func", "bist",
                                                     "Driver or load"], rows)
    held = [name for name in ("scan_en", "scan_mode")
            if all(modes[mode].ports[top_ports[name][1][0]].case is not None for mode in MODES)]
    if held:
        lines += [f"{' and '.join(literal(name) for name in held)} are set by case analysis in every mode, so no "
                  "path from them is timed. They must be steady before the first shift clock, and the constraints "
                  "hold no capture mode in which a change of the shift enable would be timed.", ""]

    # Chains
    rows = []
    for chain in chains:
        domains = ", then ".join(f"{root} ({count:,})" if len(chain["domains"]) > 1 else root
                                 for root, count in chain["domains"])
        rows.append([str(chain["index"]), literal(chain["in"]), literal(chain["out"]),
                     ", ".join(literal(home) if home != "spine" else "spine" for home in chain["homes"]), domains,
                     f"{chain['flops']:,}", "inverted" if chain["inverted"] else "true"])
    lines += table("Scan chains", ["Chain", "Input", "Output", "Runs through", "Clock", "Flops", "Output polarity"],
                   rows)
    longest = max(chain["flops"] for chain in chains)
    lines += [f"The {len(chains)} chains hold {sum(chain['flops'] for chain in chains):,} flops, the longest "
              f"{longest:,}, against the specification's limit of {CHAIN_LIMIT:,}. A chain marked inverted "
              "returns the complement of what was shifted in.", ""]

    # Lockup latches
    rows = []
    for latch in latches:
        rows.append([str(latch["chain"]), literal(latch["latch"]["path"]), latch["latch"]["clock"],
                     f"{literal(latch['before']['path'])} ({latch['before']['clock']}, flop {latch['count']:,})",
                     f"{literal(latch['after']['path'])} ({latch['after']['clock']}, flop {latch['count'] + 1:,})"])
    lines += table("Lockup latches", ["Chain", "Latch", "Clock", "Flop ahead of the latch", "Flop behind the latch"],
                   rows)

    # BIST
    lines += [f"A full March C- run takes {cycles:,} ``clk`` cycles from ``bist_start`` in the netlist "
              f"simulation (``{args.bist_log}``, written by {args.make} bist_log), against the specification's limit "
              f"of {CYCLE_LIMIT:,}. ``BIST_STATUS`` is register 0x{address:03X} on the register ring.", ""]
    rows = []
    for entry in mapped:
        rows.append([str(entry["bit"]), entry["what"], literal(entry["path"]) if entry["path"] else "",
                     literal(entry["cell"]) if entry["cell"] else ""])
    lines += table("BIST_STATUS bits", ["Bit", "Meaning", "Macro instance", "Macro"], rows)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="writes the scan and BIST port map of hpt_top from the routed "
                                                 "netlists, the RTL, the constraints and the BIST log")
    parser.add_argument("--top-netlist", default="build/flow/hpt_top/6_final.v")
    parser.add_argument("--slice-netlist", default="build/flow/hpt_slice/6_final.v")
    parser.add_argument("--cells", nargs="+", required=True, help="simulation models of the kit's cells")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--bist-log", default="build/netsim/bist/netlist/bist.log")
    parser.add_argument("--out", default="doc/generated/port_map.rst")
    parser.add_argument("--make", default="make", help="the make command that renews the map, such as make GRADE=8800")
    args = parser.parse_args()

    problems = []
    try:
        netlist = read_design(args)
        chains = trace_chains(netlist, problems)
        latches = lockup_latches(chains, problems)
        address, mapped = bist_status_map(pathlib.Path(args.rtl), netlist.modules)
        check_macros(netlist, mapped, problems)
        check_fail_wiring(netlist, mapped, problems)
        cycles = read_bist_log(args.bist_log, mapped, problems)
        top_ports = sdc_ports.read_ports(args.top_netlist)
        missing = [name for name in SCAN_PORTS + BIST_PORTS if name not in top_ports]
        if missing:
            raise Problem(f"hpt_top has no port {', '.join(missing)}")
        modes = {mode: sdc_ports.Mode(pathlib.Path(args.sdc_dir) / f"hpt_top.{mode}.sdc", top_ports)
                 for mode in MODES}
    except (Problem, scan_chains.Broken, sdc_ports.ConstraintError, OSError) as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"FAIL port_map: {problem}")
        print(f"port_map: {len(problems)} problems, {args.out} not written")
        return 1
    write(args, chains, latches, address, mapped, cycles, modes, top_ports)
    for chain in chains:
        print(f"chain {chain['index']:>2}: {chain['flops']:>5} flops in {', '.join(chain['homes'])}, "
              f"{' then '.join(f'{root} {count}' for root, count in chain['domains'])}")
    for latch in latches:
        print(f"lockup latch {latch['latch']['path']} on chain {latch['chain']} after flop {latch['count']}")
    print(f"BIST: {len([entry for entry in mapped if entry['path']])} macros mapped, {cycles} cycles")
    print(f"port_map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
