import fnmatch
import pathlib
import re
import tkinter

PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


class ConstraintError(Exception):
    pass


def read_ports(netlist):
    """Port buses of the first module of a netlist: name -> (direction, bits, most significant first)."""
    text = pathlib.Path(netlist).read_text()
    end = text.find("\n wire ")
    ports = {}
    for way, msb, lsb, names in PORT.findall(text[:end if end > 0 else len(text)]):
        for name in names.replace(" ", "").split(","):
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
            else:
                bits = [name]
            ports[name] = (way, bits)
    if not ports:
        raise ConstraintError(f"no ports found in {netlist}")
    return ports


class Port:
    def __init__(self, name, way):
        self.name = name
        self.way = way
        self.case = None
        self.clock = None
        self.delay = {}             # max or min -> ps, against self.clock
        self.driver = None
        self.load = None
        self.max_delay = None       # set_max_delay from this port, ps
        self.hold_checked = True


class Mode:
    """The port constraints of one mode's SDC, as its commands leave them."""

    def __init__(self, sdc, ports):
        self.sdc = pathlib.Path(sdc)
        self.ports = {bit: Port(bit, way) for way, bits in ports.values() for bit in bits}
        self.buses = ports
        self.clocks = {}            # name -> (period ps, source port)
        self.skipped = []
        self.handles = {}
        self.tcl = tkinter.Tcl()
        commands = {
            "get_ports": self.get_ports, "all_inputs": self.all_inputs, "all_outputs": self.all_outputs,
            "get_clocks": self.get_clocks, "all_clocks": self.all_clocks, "get_lib_cells": self.get_lib_cells,
            "get_pins": self.get_pins, "get_cells": self.get_cells, "get_nets": self.get_nets,
            "create_clock": self.create_clock, "set_clock_uncertainty": self.ignore,
            "set_timing_derate": self.ignore, "set_case_analysis": self.set_case_analysis,
            "set_driving_cell": self.set_driving_cell, "set_load": self.set_load,
            "set_input_delay": self.set_input_delay, "set_output_delay": self.set_output_delay,
            "set_max_delay": self.set_max_delay, "set_false_path": self.set_false_path,
            "at_mean_arrival": self.at_mean_arrival, "skip_source": self.skip_source,
        }
        for name, function in commands.items():
            self.tcl.createcommand(name, function)

        # Only the project's constraint files are read. The sign-off helper that they source gives at_mean_arrival,
        # which is defined here instead, as the mean arrival of the clock's registers.
        folder = str(self.sdc.resolve().parent)
        self.tcl.eval("rename source tcl_source")
        self.tcl.eval("proc source {path} { if {[string first {%s/} [file normalize $path]] == 0} "
                      "{ uplevel 1 [list tcl_source $path] } else { skip_source $path } }" % folder)
        try:
            self.tcl.eval(f"source {{{self.sdc.resolve()}}}")
        except tkinter.TclError as error:
            raise ConstraintError(f"{self.sdc}: {error}") from None

    # OBJECTS
    def handle(self, kind, names):
        key = f"{kind}#{len(self.handles)}"
        self.handles[key] = (kind, list(names))
        return key

    def objects(self, key, kind="port"):
        if key not in self.handles:
            raise ConstraintError(f"{self.sdc}: {key!r} is not a collection of this reader")
        found, names = self.handles[key]
        return names if found == kind else []

    def get_ports(self, *args):
        if len(args) != 1:
            raise ConstraintError(f"{self.sdc}: get_ports {' '.join(args)} is not read")
        names = []
        for pattern in self.tcl.splitlist(args[0]):
            matched = [bit for bus, (_, bits) in self.buses.items() for bit in bits
                       if fnmatch.fnmatchcase(bus, pattern) or fnmatch.fnmatchcase(bit, pattern)]
            if not matched:
                raise ConstraintError(f"{self.sdc}: get_ports {pattern} matches no port")
            names += [bit for bit in matched if bit not in names]
        return self.handle("port", names)

    def all_inputs(self, *args):
        clocks = {source for _, source in self.clocks.values()}
        names = [bit for bit, port in self.ports.items() if port.way == "input"]
        if args == ("-no_clocks",):
            names = [bit for bit in names if bit not in clocks]
        elif args:
            raise ConstraintError(f"{self.sdc}: all_inputs {' '.join(args)} is not read")
        return self.handle("port", names)

    def all_outputs(self):
        return self.handle("port", [bit for bit, port in self.ports.items() if port.way == "output"])

    def get_clocks(self, *args):
        return self.handle("clock", self.tcl.splitlist(args[-1]))

    def all_clocks(self):
        return self.handle("clock", list(self.clocks))

    def get_lib_cells(self, *args):
        return self.handle("lib_cell", self.tcl.splitlist(args[-1]))

    # Inner objects only narrow exceptions, which this reader keeps for ports alone.
    def get_pins(self, *args):
        return self.handle("pin", self.tcl.splitlist(args[-1]))

    def get_cells(self, *args):
        return self.handle("cell", self.tcl.splitlist(args[-1]))

    def get_nets(self, *args):
        return self.handle("net", self.tcl.splitlist(args[-1]))

    def ignore(self, *args):
        return ""

    def skip_source(self, path):
        self.skipped.append(path)
        return ""

    def at_mean_arrival(self, clock):
        return ("-clock", clock, "-mean_arrival")

    # COMMANDS
    def options(self, args, flags, valued):
        found = {}
        rest = []
        items = list(args)
        while items:
            item = items.pop(0)
            if item in flags:
                found[item] = True
            elif item in valued:
                found[item] = items.pop(0)
            elif item.startswith("-") and not re.fullmatch(r"-?[\d.]+", item):
                raise ConstraintError(f"{self.sdc}: option {item} is not read")
            else:
                rest.append(item)
        return found, rest

    def create_clock(self, *args):
        found, rest = self.options(args, (), ("-name", "-period", "-waveform"))
        sources = self.objects(rest[-1]) if rest else []
        name = found.get("-name") or (sources[0] if sources else None)
        self.clocks[name] = (float(found["-period"]), sources[0] if sources else None)
        return ""

    def set_case_analysis(self, value, objects):
        for bit in self.objects(objects):
            self.ports[bit].case = value
        return ""

    def set_driving_cell(self, *args):
        found, rest = self.options(args, (), ("-lib_cell", "-pin"))
        for bit in self.objects(rest[-1]):
            self.ports[bit].driver = found["-lib_cell"]
        return ""

    def set_load(self, value, objects):
        for bit in self.objects(objects):
            self.ports[bit].load = float(value)
        return ""

    def io_delay(self, way, args):
        found, rest = self.options(args, ("-max", "-min", "-mean_arrival"), ("-clock", "-reference_pin"))
        if len(rest) != 2:
            raise ConstraintError(f"{self.sdc}: set_{way}_delay {' '.join(args)} is not read")
        sides = [side for side in ("max", "min") if f"-{side}" in found] or ["max", "min"]
        for bit in self.objects(rest[1]):
            port = self.ports[bit]
            if port.clock not in (None, found.get("-clock")):
                raise ConstraintError(f"{self.sdc}: {bit} is timed against two clocks")
            port.clock = found.get("-clock")
            for side in sides:
                port.delay[f"{way}_{side}"] = float(rest[0])
        return ""

    def set_input_delay(self, *args):
        return self.io_delay("input", args)

    def set_output_delay(self, *args):
        return self.io_delay("output", args)

    def set_max_delay(self, *args):
        found, rest = self.options(args, ("-ignore_clock_latency",), ("-from", "-to"))
        for bit in self.objects(found.get("-from", "")) if "-from" in found else []:
            self.ports[bit].max_delay = float(rest[0])
        return ""

    def set_false_path(self, *args):
        found, rest = self.options(args, ("-hold", "-setup"), ("-from", "-to"))
        if "-from" in found and "-setup" not in found:
            for bit in self.objects(found["-from"]):
                self.ports[bit].hold_checked = False
        return ""

    # RESULTS
    def period(self, clock):
        return self.clocks[clock][0] if clock in self.clocks else None


def ns(value):
    return "-" if value is None else f"{value / 1000:g}"
