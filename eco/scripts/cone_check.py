#!/usr/bin/env python3
import argparse
import random
import sys

from cone_patch import (Netlist, PatchError, Signatures, Simulation, endpoints, function, prove, read_lef_pins,
                        read_liberty_functions, register_key)

# Pins that scan insertion rewires, which the synthesized netlist lacks.
SCAN_PINS = ("SI", "SE")
SCAN_PORTS = ("scan_in[", "scan_out[")


def layout_endpoints(layout):
    """Endpoints of the routed netlist under the synthesized netlist's names: a flop that the scan swap gave an
    inverter on D is read at the inverter's input."""
    found = {}
    for end, net in endpoints(layout).items():
        if end[0] == "register":
            if end[2] in SCAN_PINS or end[1] not in layout.register_view:
                continue
            driver = layout.drivers.get(layout.resolve(net))
            if end[2] == "D" and driver and driver[0].name.endswith("_scan_inv"):
                net = driver[0].pins["A"]
        elif end[0] == "macro" and end[2].startswith(SCAN_PORTS):
            continue
        elif end[0] == "port" and end[1].startswith(SCAN_PORTS):
            continue
        found[end] = net
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare a routed netlist with the synthesized netlist that it "
                                     "must implement, endpoint by endpoint, scan aside.")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--words", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    synth = Netlist(args.synth, lef_pins)
    layout = Netlist(args.layout, lef_pins)

    # REGISTERS
    # The scan flop keeps the output of the flop that it replaced.
    synth_registers = {}
    for inst in synth.instances.values():
        if synth.kind(inst) == "register":
            outputs = [pin for pin, bit in inst.pins.items() if bit is not None and synth.direction(inst, pin) == "output"]
            synth_registers[register_key(inst.name)] = (function(inst.master), outputs[0] if outputs else "QN")
    layout_registers = {register_key(inst.name) for inst in layout.instances.values()
                        if layout.kind(inst) == "register" and function(inst.master) != "DLL"}
    problems = [f"register {key} is missing from the layout" for key in sorted(set(synth_registers) - layout_registers)]
    problems += [f"register {key} is not in the synthesized netlist"
                 for key in sorted(layout_registers - set(synth_registers))]
    layout.register_view = {key: view for key, view in synth_registers.items() if key in layout_registers}

    # ENDPOINTS
    synth_ends = {end: net for end, net in endpoints(synth).items()
                  if not (end[0] == "port" and end[1].startswith(SCAN_PORTS))
                  and not (end[0] == "macro" and end[2].startswith(SCAN_PORTS))}
    layout_ends = layout_endpoints(layout)
    for end in sorted(set(synth_ends) ^ set(layout_ends)):
        problems.append("endpoint " + " ".join(end) + " is on one side only")
    common = sorted(set(synth_ends) & set(layout_ends))
    signatures = Signatures()
    synth_memo = {}
    layout_memo = {}
    random.seed(args.seed)
    seeds = {}
    synth_simulation = Simulation(synth, functions, seeds, args.words)
    layout_simulation = Simulation(layout, functions, seeds, args.words)
    same = 0
    to_prove = []
    for end in common:
        if signatures.net(synth, synth_ends[end], synth_memo) == signatures.net(layout, layout_ends[end], layout_memo):
            same += 1
        elif synth_simulation.net(synth_ends[end]) != layout_simulation.net(layout_ends[end]):
            problems.append("endpoint " + " ".join(end) + " differs in simulation")
        else:
            to_prove.append(end)
    answers = prove(synth, layout, functions, [(synth_ends[end], layout_ends[end]) for end in to_prove],
                    args.solver, args.timeout_ms) if to_prove else []
    for end, answer in zip(to_prove, answers):
        if answer == "sat":
            problems.append("endpoint " + " ".join(end) + " differs")
        elif answer == "unknown":
            problems.append("endpoint " + " ".join(end) + " is undecided")

    print(f"cone check: {len(common)} endpoints, {same} of the same structure, {answers.count('unsat')} proved equal, "
          f"{len(problems)} problems")
    for problem in problems:
        print(f"FAIL cone check: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
