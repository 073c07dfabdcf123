#!/usr/bin/env python3
"""Formal check of the patched netlist against the revised synthesis, cone by cone.

For each group of endpoints, the combinational cones of both netlists back to registers, macros and ports are
written as two Verilog modules, and Yosys proves their miter with SAT. A failing group's counterexample is
written as lines of input and level, which the patch finder reads with --patterns, so that the draws reach the
case that it missed.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch as patcher  # noqa: E402


def mangle(text):
    return re.sub(r"\W", "_", text)


def cone(netlist, library, keys, module):
    ends = patcher.endpoints(netlist)
    cells = []
    inputs = {}
    seen = set()
    stack = [ends[key] for key in keys]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            inputs[net] = "port_" + mangle(net)
            continue
        cell = netlist.cells[driver[0]]
        if patcher.is_sequential(library, cell["master"]):
            inputs[net] = "reg_" + mangle(f"{patcher.register_key(driver[0])}/{driver[1]}")
            continue
        cells.append(driver[0])
        for pin, pin_net in cell["pins"].items():
            if netlist.direction(cell, pin) == "input":
                stack.append(pin_net)

    def wire(net):
        if net in inputs:
            return inputs[net]
        if net.startswith("1'b"):
            return net
        return "n_" + mangle(net)

    body = []
    wires = set()
    for name in cells:
        for net in netlist.cells[name]["pins"].values():
            if net not in inputs and not net.startswith("1'b"):
                wires.add(wire(net))
    body += [f"  wire {name};" for name in sorted(wires)]
    outputs = {key: "out_" + mangle(key) for key in keys}
    body += [f"  assign {outputs[key]} = {wire(ends[key])};" for key in keys]
    for index, name in enumerate(cells):
        cell = netlist.cells[name]
        if cell["master"].startswith("TIEHI"):
            body.append(f"  assign {wire(cell['pins']['H'])} = 1'b1;")
        elif cell["master"].startswith("TIELO"):
            body.append(f"  assign {wire(cell['pins']['L'])} = 1'b0;")
        else:
            pins = ", ".join(f".{pin}({wire(net)})" for pin, net in cell["pins"].items())
            body.append(f"  {cell['master']} cell{index} ({pins});")
    return set(inputs.values()), list(outputs.values()), body


def module_text(module, inputs, outputs, body):
    header = [f"module {module}({', '.join(sorted(inputs) + outputs)});"]
    header += [f"  input {name};" for name in sorted(inputs)]
    header += [f"  output {name};" for name in outputs]
    return "\n".join(header + body + ["endmodule"]) + "\n"


def check_group(index, keys, args, netlists, library):
    folder = os.path.join(args.out, f"group{index:02d}")
    os.makedirs(folder, exist_ok=True)
    gold_inputs, outputs, gold_body = cone(netlists[0], library, keys, "gold")
    gate_inputs, _, gate_body = cone(netlists[1], library, keys, "gate")
    inputs = gold_inputs | gate_inputs
    with open(os.path.join(folder, "gold.v"), "w") as handle:
        handle.write(module_text("gold", inputs, outputs, gold_body))
    with open(os.path.join(folder, "gate.v"), "w") as handle:
        handle.write(module_text("gate", inputs, outputs, gate_body))
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {args.cells}\nread_verilog {folder}/gold.v {folder}/gate.v\n"
                     "hierarchy -check\nproc\nflatten\nopt_clean\n"
                     "miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n"
                     "sat -verify -prove trigger 0 -show-inputs miter\n")
    log = os.path.join(folder, "miter.log")
    subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                   timeout=1800)
    with open(log) as handle:
        text = handle.read()
    if "SAT proof finished - no model found: SUCCESS" in text:
        return index, "proved", None
    if "SAT proof finished - model found: FAIL" not in text:
        return index, "no verdict", None
    pattern = []
    for line in text.splitlines():
        match = re.match(r"\s*\\in_(\S+)\s+\S+\s+\S+\s+([01])\s*$", line)
        if match:
            pattern.append(f"{match.group(1)} {match.group(2)}")
    return index, "differs", pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--endpoints", required=True, help="a file of endpoint keys, one a line")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--cells", required=True, help="Verilog models of the cells")
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", help="folder for the counterexamples of failing groups")
    args = parser.parse_args()

    library = patcher.read_liberty(args.lib)
    netlists = [patcher.Netlist(args.gold, library), patcher.Netlist(args.gate, library)]
    for netlist in netlists:
        netlist.build()
    with open(args.endpoints) as handle:
        keys = [line.strip() for line in handle if line.strip()]
    present = [patcher.endpoints(netlist) for netlist in netlists]
    missing = [key for key in keys if key not in present[0] or key not in present[1]]
    if missing:
        print(f"FAIL {len(missing)} endpoints are missing from a netlist, e.g. {missing[:3]}")
        return 1
    groups = [keys[index::args.groups] for index in range(args.groups)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: check_group(item[0], item[1], args, netlists, library),
                                enumerate(groups)))
    failed = 0
    for index, verdict, pattern in sorted(results):
        print(f"group {index:02d}: {len(groups[index])} endpoints, {verdict}")
        if verdict != "proved":
            failed += 1
        if pattern and args.patterns:
            os.makedirs(args.patterns, exist_ok=True)
            number = len(os.listdir(args.patterns))
            with open(os.path.join(args.patterns, f"cex{number:02d}.txt"), "w") as handle:
                handle.write(f"# counterexample of group {index:02d}, written by eco/cone_check.py\n")
                handle.write("\n".join(pattern) + "\n")
    print("CONES PASS" if failed == 0 else f"CONES FAIL: {failed} of {len(groups)} groups not proved")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
