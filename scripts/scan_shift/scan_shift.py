#!/usr/bin/env python3
"""Scan netlist preparation and shift result check.

scan_shift.py prepare NETLIST OUT
scan_shift.py check NETLIST CHAINS TRACE
scan_shift.py fault cut|swap NETLIST CHAINS OUT
"""

import re
import sys

CHAIN_COUNT = 16

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;\s*$")


def clean(name):
    return name.strip().lstrip("\\")


def statements(path):
    """Statements of the netlist's module body, one per semicolon."""
    with open(path) as netlist:
        text = netlist.read()
    return text.split(";")


def prepare(netlist_path, out_path):
    # The kit's models cover the RVT cells only, and the other thresholds
    # have the same functions. Scan flops go to the delayed own model.
    with open(netlist_path) as netlist:
        text = netlist.read()
    text = re.sub(r"^(\s+)SDFHx\d_ASAP7_75t_(?:R|L|SL)\s", r"\1scan_flop ", text, flags=re.M)
    text = re.sub(r"^(\s+)(\w+)_ASAP7_75t_(?:L|SL)\s", r"\1\2_ASAP7_75t_R ", text, flags=re.M)
    with open(out_path, "w") as out:
        out.write(text)


def read_cells(path):
    """Instances with their master and pin nets, and the loads of every net."""
    cells = {}
    loads = {}
    for statement in statements(path):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = ASSIGN.match(statement + ";")
            if match:
                target, source = clean(match.group(1)), clean(match.group(2))
                name = "assign " + target
                cells[name] = ("assign", {"A": source, "Y": target})
                loads.setdefault(source, []).append((name, "A"))
            continue
        match = CELL.match(statement + ";")
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def chain_stage(cells, name, pin):
    """The next chain element that a load pin belongs to, if any."""
    master, pins = cells[name]
    if pin == "SI" and master.startswith("SDFH"):
        return name, "QN", True, "flop"
    if pin == "D" and master.startswith("DLL"):
        return name, "Q", False, "lockup"
    # the gate that holds scan_out low outside test mode, on the port or its buffer
    if pin == "A" and master.startswith("AND2") and (
            pins.get("Y", "").startswith("scan_out[") or name.startswith("scan_out_gate_")):
        return name, "Y", False, "gate"
    return None


def next_stage(cells, loads, net, chain):
    """Nearest chain element behind a net, through buffers and inverters.

    Repair may put buffers or inverters, clock inverters among them, on a
    scan connection, and a flop's output also drives functional inverters,
    so the search goes by depth and takes a chain pin only.
    """
    front = [(net, 0)]
    for _ in range(6):
        found = []
        behind = []
        for search, inversions in front:
            if search.startswith("scan_out["):
                return (search, None, False, "port"), inversions
            for name, pin in loads.get(search, []):
                stage = chain_stage(cells, name, pin)
                if stage:
                    found.append((stage, inversions))
                    continue
                master, pins = cells[name]
                if pin == "A" and (master == "assign" or re.match(r"(BUF|HB)", master)):
                    behind.append((pins.get("Y"), inversions))
                elif pin == "A" and re.match(r"(CK)?INV", master):
                    behind.append((pins.get("Y"), inversions + 1))
        if len(found) > 1:
            names = ", ".join(stage[0] for stage, _ in found)
            raise ValueError("net %s reaches %d scan inputs (%s)" % (net, len(found), names))
        if found:
            return found[0]
        front = [entry for entry in behind if entry[0]]
        if not front:
            break
    return None, 0


def trace_chain(cells, loads, chain):
    """Follows scan_in[chain] to scan_out[chain] through the netlist.

    Returns the flops in order, the lockup latches, the inverting stages
    and a fault text or None.
    """
    net = "scan_in[%d]" % chain
    flops = []
    lockups = 0
    inversions = 0
    visited = set()
    while True:
        try:
            stage, stage_inversions = next_stage(cells, loads, net, chain)
        except ValueError as fault:
            return flops, lockups, inversions, str(fault)
        if stage is None:
            last = flops[-1] if flops else "scan_in[%d]" % chain
            return flops, lockups, inversions, "breaks after %s" % last
        name, output, inverting, kind = stage
        inversions += stage_inversions
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                return flops, lockups, inversions, "ends at %s" % name
            return flops, lockups, inversions, None
        if name in visited:
            return flops, lockups, inversions, "loops back to %s" % name
        visited.add(name)
        if kind == "flop":
            flops.append(name)
        elif kind == "lockup":
            lockups += 1
        if inverting:
            inversions += 1
        net = cells[name][1].get(output)
        if net is None:
            return flops, lockups, inversions, "%s has no %s connection" % (name, output)


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"length": int(words[4]), "flops": [], "lockups": 0}
            elif words[0] == "lockup":
                chains[current]["lockups"] += 1
            else:
                chains[current]["flops"].append(words[0].replace("\\", ""))
    return chains


def read_trace(path):
    inputs = []
    outputs = []
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if len(words) != 3:
                continue
            # Bit strings are printed MSB first.
            inputs.append(words[1][::-1])
            outputs.append(words[2][::-1])
    return inputs, outputs


def compare(inputs, outputs, chain, latency, inverted):
    """Count of compared cycles and of mismatches, X and Z included."""
    compared = 0
    wrong = 0
    first = None
    for cycle in range(latency, len(outputs)):
        sent = inputs[cycle - latency][chain]
        seen = outputs[cycle][chain]
        compared += 1
        expected = sent if not inverted else {"0": "1", "1": "0"}.get(sent, sent)
        if seen != expected:
            wrong += 1
            if first is None:
                first = cycle
    return compared, wrong, first


def find_latency(inputs, outputs, chain):
    """The latency and polarity that explain the output, if any."""
    for latency in range(len(outputs) // 2):
        for inverted in (False, True):
            compared, wrong, _ = compare(inputs, outputs, chain, latency, inverted)
            if compared > 0 and wrong == 0:
                return latency, inverted
    return None


def check(netlist_path, chains_path, trace_path):
    cells, loads = read_cells(netlist_path)
    listed = read_chain_list(chains_path)
    inputs, outputs = read_trace(trace_path)
    failures = 0

    if len(listed) != CHAIN_COUNT:
        print("chain list holds %d chains, not %d" % (len(listed), CHAIN_COUNT))
        failures += 1
    longest = max((entry["length"] for entry in listed.values()), default=0)
    if len(outputs) < 2 * longest:
        print("trace has %d cycles, fewer than twice the longest chain (%d)" % (len(outputs), longest))
        failures += 1

    print("chain  length  lockups  inverters  inversions  output    compared  result")
    for chain in range(CHAIN_COUNT):
        flops, lockups, inversions, fault = trace_chain(cells, loads, chain)
        entry = listed.get(chain, {"length": -1, "flops": [], "lockups": -1})
        notes = []
        if fault:
            notes.append(fault)
        if len(flops) != entry["length"] or flops != entry["flops"]:
            for position, (found, wanted) in enumerate(zip(flops, entry["flops"])):
                if found != wanted:
                    notes.append("flop %d is %s, list has %s" % (position, found, wanted))
                    break
            else:
                notes.append("netlist has %d flops, list has %d" % (len(flops), entry["length"]))
        if lockups != entry["lockups"]:
            notes.append("netlist has %d lockup latches, list has %d" % (lockups, entry["lockups"]))

        # Lockup latches pass their bit in the low phase, so the latency is
        # the flop count alone.
        inverted = inversions % 2 == 1
        compared, wrong, first = compare(inputs, outputs, chain, entry["length"], inverted)
        if wrong:
            notes.append("%d of %d bits wrong, first at cycle %d" % (wrong, compared, first))
            seen = find_latency(inputs, outputs, chain)
            if seen:
                notes.append("output matches latency %d%s" % (seen[0], ", inverted" if seen[1] else ""))
            else:
                notes.append("output matches no latency")
        if compared == 0:
            notes.append("nothing compared")

        result = "FAIL" if notes else "pass"
        failures += bool(notes)
        print("%5d  %6d  %7d  %9d  %10d  %-8s  %8d  %s%s" % (
            chain, len(flops), lockups, inversions - len(flops), inversions, "inverted" if inverted else "true",
            compared, result, ("  " + "; ".join(notes)) if notes else ""))

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


def plant_fault(kind, netlist_path, chains_path, out_path):
    """A copy of the netlist with one scan connection cut, or two swapped.

    cut ties the scan input of chain 5's 100th flop low. swap exchanges the
    scan inputs of the 100th flops of chains 3 and 4, so that each chain
    runs on along the other.
    """
    listed = read_chain_list(chains_path)
    pieces = statements(netlist_path)
    if kind == "cut":
        targets = {listed[5]["flops"][100]: "1'b0"}
    else:
        first, second = listed[3]["flops"][100], listed[4]["flops"][100]
        targets = {first: None, second: None}
    found = {}
    for index, statement in enumerate(pieces):
        match = CELL.match(statement.strip() + ";")
        if match and clean(match.group(2)) in targets:
            found[clean(match.group(2))] = index
    if len(found) != len(targets):
        raise SystemExit("flops to fault not found in %s" % netlist_path)
    if kind == "swap":
        first, second = list(targets)
        nets = {name: dict(PIN.findall(pieces[found[name]]))["SI"] for name in targets}
        targets = {first: nets[second], second: nets[first]}
    for name, net in targets.items():
        index = found[name]
        pieces[index] = re.sub(r"\.SI\(\s*(\\\S+\s|[^(){}\s,]+)\s*\)", lambda _: ".SI(%s )" % net, pieces[index])
        print("%s: scan input of %s now %s" % (kind, name, net))
    with open(out_path, "w") as out:
        out.write(";".join(pieces))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3], sys.argv[4])
    if len(sys.argv) == 6 and sys.argv[1] == "fault" and sys.argv[2] in ("cut", "swap"):
        plant_fault(*sys.argv[2:])
        return 0
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
