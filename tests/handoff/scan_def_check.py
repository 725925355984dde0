#!/usr/bin/env python3
"""Hand-off scan DEF against the chains traced in the hand-off netlist.

scan_def_check.py SCAN_DEF NETLIST
"""

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout", "wire")
PASS_THROUGH = re.compile(r"(BUF|HB|(CK)?INV)")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("line %d: unexpected %r" % (line, text[position:position + 20]))
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Netlist:
    """A flat gate-level module: ports, cells and the pins on every net."""

    def __init__(self, path):
        with open(path) as source:
            self.stream = list(tokens(source.read()))
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.loads = {}
        self.parse()

    def peek(self):
        if self.position >= len(self.stream):
            raise NetlistError("netlist ends early")
        return self.stream[self.position][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError("expected %s, found %s near token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def net(self):
        """One net, a bit of a bus, a constant or a concatenation."""
        if self.peek() == "{":
            self.take("{")
            parts = [self.net()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return parts
        kind, value = self.stream[self.position]
        if kind not in ("name", "number"):
            raise NetlistError("expected a net, found %s" % value)
        self.position += 1
        if kind == "name" and self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            value = "%s[%s]" % (value, bit)
        return value

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")

        while self.peek() != "endmodule":
            word = self.take()
            if word in DIRECTIONS:
                self.declaration(word)
            elif word == "assign":
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                self.add_cell("assign %s" % target, "assign", {"A": source, "Y": target})
            else:
                self.instance(word)
        self.take("endmodule")
        if self.position != len(self.stream):
            raise NetlistError("more than one module, the netlist must be flat")

    def declaration(self, direction):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take()
            names = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
            if direction == "input":
                self.inputs.update(names)
            elif direction == "output":
                self.outputs.update(names)
            if self.take() == ";":
                break

    def instance(self, master):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.net()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.add_cell(name, master, pins)

    def add_cell(self, name, master, pins):
        if name in self.cells:
            raise NetlistError("instance %s appears twice" % name)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if isinstance(net, str):
                self.loads.setdefault(net, []).append((name, pin))


def next_stops(netlist, net):
    """Chain inputs and scan_out ports behind a net, through buffers,
    inverters and the scan_out gate, with the inversions on the way."""
    stops = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            stops.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if master.startswith("SDFH") and pin == "SI":
                stops.append(("flop", name, inversions))
            elif master.startswith("DLL") and pin == "D":
                stops.append(("lockup", name, inversions))
            elif pin != "A":
                continue
            elif master == "assign" or name.startswith("scan_out_gate_") or PASS_THROUGH.match(master):
                output = pins.get("Y")
                if isinstance(output, str):
                    front.append((output, inversions + bool(re.match(r"(CK)?INV", master))))
    return stops


def trace(netlist, scan_in):
    """Elements of the chain from scan_in in order, its end port, its
    inversions and a fault text or None."""
    elements = []
    inversions = 0
    visited = set()
    net = scan_in
    while True:
        stops = next_stops(netlist, net)
        last = elements[-1][0] if elements else scan_in
        if not stops:
            return elements, None, inversions, "breaks after %s" % last
        if len(stops) > 1:
            return elements, None, inversions, "forks after %s to %s" % (last, ", ".join(stop[1] for stop in stops))
        kind, name, stage_inversions = stops[0]
        inversions += stage_inversions
        if kind == "port":
            return elements, name, inversions, None
        if name in visited:
            return elements, None, inversions, "loops back to %s" % name
        visited.add(name)
        pins = netlist.cells[name][1]
        if kind == "flop":
            elements.append((name, "SI", "QN", 1))
            inversions += 1
            net = pins.get("QN")
        else:
            elements.append((name, "D", "Q", 0))
            net = pins.get("Q")
        if not isinstance(net, str):
            return elements, None, inversions, "%s has no output net" % name


# DEF side
HEADER = re.compile(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b.*;$")
ELEMENT = re.compile(r"(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)(?:\s+\(\s*BITS\s+(\d+)\s*\))?$")
END_POINT = re.compile(r"\+\s+(START|STOP)\s+(?:PIN\s+(\S+)|(\S+)\s+(\S+))(\s*;)?$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def read_scan_def(path):
    """Chains by name, each with its start, stop and ordered elements."""
    chains = {}
    declared = None
    design = None
    section = "header"
    chain = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            where = "%s:%d" % (path, number)
            if not text:
                continue
            if section == "header" and HEADER.match(text):
                if text.startswith("DESIGN"):
                    design = text.split()[1]
                continue
            if section == "header" and re.match(r"SCANCHAINS\s+(\d+)\s*;$", text):
                declared = int(text.split()[1])
                section = "chains"
                continue
            if section == "chains" and text == "END SCANCHAINS":
                if chain is not None:
                    raise ValueError("%s: chain %s has no STOP" % (where, chain))
                section = "footer"
                continue
            if section == "footer" and text == "END DESIGN":
                section = "done"
                continue
            if section != "chains":
                raise ValueError("%s: unparsed line: %s" % (where, text))

            match = re.match(r"-\s+(\S+)$", text)
            if match:
                if chain is not None:
                    raise ValueError("%s: chain %s has no STOP" % (where, chain))
                chain = match.group(1)
                if chain in chains:
                    raise ValueError("%s: chain %s appears twice" % (where, chain))
                chains[chain] = {"start": None, "stop": None, "ordered": False, "elements": [], "escapes": []}
                continue
            if chain is None:
                raise ValueError("%s: unparsed line outside a chain: %s" % (where, text))
            entry = chains[chain]
            match = END_POINT.match(text)
            if match:
                end, port, instance, pin, closed = match.groups()
                point = port if port else "%s/%s" % (unescape(instance), pin)
                if (end == "STOP") != bool(closed):
                    raise ValueError("%s: only the STOP line closes a chain: %s" % (where, text))
                entry[end.lower()] = point
                if end == "STOP":
                    chain = None
                continue
            if text == "+ ORDERED":
                entry["ordered"] = True
                continue
            match = ELEMENT.match(text)
            if match and entry["ordered"]:
                name, pin_in, pin_out, bits = match.groups()
                if escape(unescape(name)) != name:
                    entry["escapes"].append(name)
                entry["elements"].append((unescape(name), pin_in, pin_out, 1 if bits is None else int(bits)))
                continue
            raise ValueError("%s: unparsed line: %s" % (where, text))
    if section != "done":
        raise ValueError("%s: no END SCANCHAINS and END DESIGN" % path)
    if declared != len(chains):
        raise ValueError("%s: SCANCHAINS %s declared, %d chains found" % (path, declared, len(chains)))
    return design, chains


def describe(element):
    name, pin_in, pin_out, bits = element
    return "%s (%s to %s, BITS %d)" % (name, pin_in, pin_out, bits)


def compare(listed, netlist):
    """Differences of one DEF chain from its netlist trace."""
    scan_in = listed["start"]
    if scan_in is None:
        return ["has no START"], None
    if scan_in not in netlist.inputs:
        return ["starts at %s, which is no input port of the netlist" % scan_in], None
    elements, scan_out, inversions, fault = trace(netlist, scan_in)
    notes = [fault] if fault else []
    if scan_out and listed["stop"] != scan_out:
        notes.append("stops at %s in the DEF, at %s in the netlist" % (listed["stop"], scan_out))
    if not listed["ordered"]:
        notes.append("has no ORDERED list")
    if listed["escapes"]:
        name = listed["escapes"][0]
        notes.append("%d names escaped wrongly, first %s, which DEF spells %s" % (
            len(listed["escapes"]), name, escape(unescape(name))))
    for position, (found, wanted) in enumerate(zip(listed["elements"], elements), 1):
        if found != wanted:
            notes.append("element %d is %s in the DEF, %s in the netlist" % (position, describe(found), describe(wanted)))
            break
    else:
        if len(listed["elements"]) != len(elements):
            notes.append("%d elements in the DEF, %d in the netlist" % (len(listed["elements"]), len(elements)))
    flops = sum(1 for element in elements if element[1] == "SI")
    summary = "%s to %s, %d flops, %d lockup latches, %d inversions" % (
        scan_in, scan_out or "no scan_out", flops, len(elements) - flops, inversions)
    return notes, summary


def check(def_path, netlist_path):
    design, chains = read_scan_def(def_path)
    try:
        netlist = Netlist(netlist_path)
    except NetlistError as error:
        raise NetlistError("%s: %s" % (netlist_path, error))
    if not chains:
        raise ValueError("%s holds no chains" % def_path)

    failures = 0
    if design != netlist.module:
        print("design %s in the DEF, module %s in the netlist" % (design, netlist.module))
        failures += 1

    starts = set()
    flops = latches = 0
    for name, listed in chains.items():
        starts.add(listed["start"])
        notes, summary = compare(listed, netlist)
        flops += sum(1 for element in listed["elements"] if element[1] == "SI")
        latches += sum(1 for element in listed["elements"] if element[1] == "D")
        failures += bool(notes)
        result = "FAIL " + "; ".join(notes) if notes else "match"
        print("%-9s %s  %s" % (name, summary or listed["start"], result))

    # Scan inputs that the DEF leaves out
    for scan_in in sorted(port for port in netlist.inputs if port.startswith("scan_in[")):
        if scan_in not in starts:
            elements, scan_out, _, _ = trace(netlist, scan_in)
            print("%-9s %s to %s, %d elements  FAIL not in the DEF" % ("-", scan_in, scan_out or "no scan_out", len(elements)))
            failures += 1

    print("%s scan DEF %s against %s: %d chains, %d flops, %d lockup latches, %d faults" % (
        "PASS" if failures == 0 else "FAIL", def_path, netlist_path, len(chains), flops, latches, failures))
    return 0 if failures == 0 else 1


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        print("FAIL scan DEF check: wrong arguments")
        return 2
    try:
        return check(sys.argv[1], sys.argv[2])
    except (OSError, ValueError, NetlistError) as error:
        print("FAIL scan DEF check could not run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
