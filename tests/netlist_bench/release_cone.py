#!/usr/bin/env python3
"""Cut hreadyout and its input cone out of the routed netlist, with its SDF."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "occ"))
from occ_cone import CONNECTION, INSTANCE, filter_sdf, read_models, rvt_name, strip_name, verilog_name, write_models  # noqa: E402

OUTPUT = "hreadyout"
# Inputs that the testbench drives, declared whether the cone reads them or not
BENCH_INPUTS = ("hclk", "hready", "hresetn", "hsel", "htrans", "scan_clk", "test_mode")
MAX_CELLS = 600
# Scan flops see scan_en low, so their scan pins are cut and tied low.
SCAN_PINS = ("SE", "SI")
# Both stages of the hclk reset synchronizer take hresetn at RESETN. A release
# near a clock edge violates their recovery and removal checks, and a model
# that goes unknown there would carry X where the real flop settles to either
# value. Their checks are dropped.
SYNCHRONIZER = "u_hclk_rst.stage"
READY_FLOP = "u_ahb_regs.hreadyout$"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header, _, body = text.partition(";")
    module = re.match(r"\s*module\s+(\w+)", header).group(1)
    inputs = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "output", "endmodule", "assign")):
            continue
        if statement.startswith("input"):
            match = re.match(r"input\s+(\[\d+:\d+\]\s+)?(\w+)$", statement)
            if not match:
                sys.exit(f"unreadable input: {statement[:80]}")
            inputs[match.group(2)] = (match.group(1) or "").strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"unreadable statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {pin: strip_name(net.strip()) if net else None for pin, net in CONNECTION.findall(pins)}
        cells[strip_name(name)] = (cell, connections)
    return module, inputs, cells


def port_of(net, inputs):
    port = net.split("[")[0]
    return port if port in inputs else None


def drivers_of(cells, models):
    drivers = {}
    for name, (cell, connections) in cells.items():
        model = models.get(rvt_name(cell))
        if model is None:
            continue
        for pin, net in connections.items():
            if pin in model[1] and net:
                drivers[net] = name
    return drivers


def cut(cells, inputs, models):
    drivers = drivers_of(cells, models)
    if OUTPUT not in drivers:
        sys.exit(f"no cell drives {OUTPUT}")
    kept = set()
    todo = [drivers[OUTPUT]]
    while todo:
        name = todo.pop()
        if name in kept:
            continue
        kept.add(name)
        cell, connections = cells[name]
        model = models.get(rvt_name(cell))
        if model is None:
            sys.exit(f"no cell model for {name} ({cell})")
        for pin, net in connections.items():
            if pin in model[1] or net is None or port_of(net, inputs):
                continue
            if rvt_name(cell).startswith("SDF") and pin in SCAN_PINS:
                connections[pin] = "1'b0"
                continue
            if re.fullmatch(r"1'b[01]", net):
                continue
            if net not in drivers:
                sys.exit(f"net {net} at {name}/{pin} has no driver")
            todo.append(drivers[net])
        if len(kept) > MAX_CELLS:
            sys.exit(f"the cone grew past {MAX_CELLS} cells at {name}")
    return kept


# Fault of release 1.3: the gate before the port buffer of hreadyout takes the
# ready flop's QN where it took the pending term, so hreadyout is NOT hresetn
# OR the ready flop and falls as hresetn rises.
def ready_fault(cells, inputs, models):
    drivers = drivers_of(cells, models)
    buffer = cells[drivers[OUTPUT]][1]
    gate = drivers[buffer["A"]]
    ready = [name for name in cells if name.startswith(READY_FLOP)]
    if len(ready) != 1:
        sys.exit(f"expected one ready flop {READY_FLOP}*, found {len(ready)}")
    ready_n = cells[ready[0]][1]["QN"]
    connections = cells[gate][1]
    for pin in ("A", "B"):
        source = cells.get(drivers.get(connections[pin]), (None, {}))[1]
        if not any(net == "hresetn" for net in source.values()):
            connections[pin] = ready_n
            return f"{gate}/{pin}"
    sys.exit(f"no input of {gate} is free of hresetn")


def write_cone(path, module, inputs, cells, kept):
    nets = {net for name in kept for net in cells[name][1].values() if net}
    used = sorted({port_of(net, inputs) for net in nets if port_of(net, inputs)} | set(BENCH_INPUTS))
    missing = [port for port in used if port not in inputs]
    if missing:
        sys.exit(f"no input {' '.join(missing)} in the netlist")
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(used + [OUTPUT])});\n")
        for port in used:
            handle.write(f"  input {inputs[port] + ' ' if inputs[port] else ''}{port};\n")
        handle.write(f"  output {OUTPUT};\n")
        for net in sorted(nets):
            if not port_of(net, inputs) and net != OUTPUT and not net.startswith("1'b"):
                handle.write(f"  wire {verilog_name(net)};\n")
        for name in sorted(kept):
            cell, connections = cells[name]
            pins = ", ".join(f".{pin}({verilog_name(net) if net and not net.startswith('1') and not port_of(net, inputs) else net or ''})"
                             for pin, net in connections.items())
            handle.write(f"  {cell} {verilog_name(name)} ({pins});\n")
        handle.write("endmodule\n")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdf", nargs="*", default=[])
    parser.add_argument("--ready-fault", action="store_true")
    options = parser.parse_args()

    module, inputs, cells = read_netlist(options.netlist)
    models, primitives = read_models(options.models)
    if options.ready_fault:
        print(f"ready fault at {ready_fault(cells, inputs, models)}")
    kept = cut(cells, inputs, models)
    os.makedirs(options.out, exist_ok=True)
    used_inputs = write_cone(os.path.join(options.out, "release_cone.v"), module, inputs, cells, kept)
    used = write_models(os.path.join(options.out, "release_cells.v"), cells, kept, models, primitives)
    print(f"cone: {len(kept)} cells of {len(used)} types, inputs {' '.join(used_inputs)}")

    synchronizers = {name for name in kept
                     if name.startswith(SYNCHRONIZER) and rvt_name(cells[name][0]).startswith("DFF")}
    if len(synchronizers) != 2:
        sys.exit(f"expected the two synchronizer flops {SYNCHRONIZER}*, found {len(synchronizers)}")
    for sdf in options.sdf:
        target = os.path.join(options.out, os.path.basename(sdf))
        written = filter_sdf(sdf, target, kept, set(used_inputs), synchronizers)
        print(f"{os.path.basename(sdf)}: {written} cells annotated")


if __name__ == "__main__":
    main()
