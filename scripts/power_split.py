#!/usr/bin/env python3
"""Workload power of a sign-off run by macro kind, macro clock pin and logic"""

import argparse
import json
import os
import re
import sys
import tomllib

# The grand total must match the sign-off's power_mw this closely
TOLERANCE_MW = 0.1

# Macro clock pins, their enables and their clocks, from the RTL wrappers.
# The FIFOs write on the clock of the side that feeds them.
ENABLE_PINS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
PIN_CLOCKS = {
    ("u_link_rx", "wclk"): "link_clk",
    ("u_link_rx", "rclk"): "core_clk",
    ("u_link_tx", "wclk"): "core_clk",
    ("u_link_tx", "rclk"): "link_clk",
}
DEFAULT_CLOCK = "core_clk"
UNIT_NAMES = {
    "u_requant": "history",
    "u_align": "alignment",
    "u_link_rx": "RX FIFO",
    "u_link_tx": "TX FIFO",
}

# Logic groups by master
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DLL|DHL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")

# Clock tree by instance name: the tree builder's buffers, the buffers put
# beside each macro clock pin and at the TX port registers, the buffers of
# the controllers' own flops, and the controllers with the hclk mux
CLOCK_BUFFERS = re.compile(r"(clkbuf_|clkload|sram_clock\d|tx_clock\d|(core|link)_clk_controller\d)")
CLOCK_CONTROLLERS = re.compile(r"(u_core_occ|u_link_occ|u_hclk_mux)\.")


class SplitError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))


# Instances
def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise SplitError("%s: unexpected header" % path)
    instances = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise SplitError("%s:%d: cannot parse %r" % (path, number, line[:120]))
        if abs(internal + switching + leakage - total) > 1e-6 * max(1.0, abs(total)):
            raise SplitError("%s:%d: parts do not add up to the total" % (path, number))
        instances.append((fields[0], fields[1], internal, switching, leakage, total))
    if not instances:
        raise SplitError("%s: no instances" % path)
    return instances


# Activity: edges per second and fraction of time high of each pin
def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            # The Tcl that applies the values follows them
            ended = ended or bool(activity)
            continue
        match = pattern.match(line)
        if ended or not match:
            raise SplitError("%s:%d: cannot parse %r" % (path, number, line[:120]))
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise SplitError("%s:%d: cannot parse %r" % (path, number, line[:120]))
    if not activity:
        raise SplitError("%s: no activity" % path)
    return activity


# Macro Liberty: energy per edge of each clock pin
def liberty_block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise SplitError("unbalanced braces")


def table_value(block, group, path, where):
    match = re.search(group + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block)
    if not match:
        raise SplitError("%s: no %s on %s" % (path, group, where))
    values = {float(value) for value in match.group(1).split(",")}
    # A slew-dependent table would need each pin's slew, which the run does not keep
    if len(values) != 1:
        raise SplitError("%s: %s on %s depends on slew" % (path, group, where))
    return values.pop()


def read_macro_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
    if not (cell and capacitance and voltage):
        raise SplitError("%s: no cell, capacitive_load_unit or voltage_unit" % path)
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    volts = {"v": 1.0, "mv": 1e-3}.get(voltage.group(2).lower())
    if farads is None or volts is None:
        raise SplitError("%s: unknown units" % path)
    # Energy in the library's capacitance times voltage squared, as the timer takes it
    joules = float(capacitance.group(1)) * farads * (float(voltage.group(1)) * volts) ** 2

    clock_pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        block = liberty_block(text, match.start())
        if not re.search(r"\bclock\s*:\s*true", block):
            continue
        where = "%s/%s" % (cell.group(1), match.group(1))
        power = re.search(r"internal_power\s*\(\s*\)\s*\{", block)
        if not power:
            raise SplitError("%s: no internal_power on %s" % (path, where))
        power_block = liberty_block(block, power.start())
        if "when" in power_block:
            raise SplitError("%s: conditional internal_power on %s" % (path, where))
        rise = table_value(power_block, "rise_power", path, where)
        fall = table_value(power_block, "fall_power", path, where)
        clock_pins[match.group(1)] = (rise * joules, fall * joules)
    if not clock_pins:
        raise SplitError("%s: no clock pin" % path)
    return cell.group(1), clock_pins


# The macro Liberty files that the power run read, from the run's folder
def macro_liberty_paths(run):
    power_tcl = os.path.join(run, "power", "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*)\]", read_text(power_tcl))
    if not match:
        raise SplitError("%s: no list of Liberty files" % power_tcl)
    names = [os.path.basename(path) for path in re.findall(r"\"([^\"]+)\"", match.group(1))]
    macros = [name for name in names if re.fullmatch(r"macro\d+\.lib", name)]
    if not macros:
        raise SplitError("%s: no macro Liberty files" % power_tcl)
    return [os.path.join(run, "power", name) for name in macros]


def read_estimates(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise SplitError("cannot read %s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise SplitError("%s: %s" % (path, error))
    return limits.get("power", {}).get("macro_mw", {})


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
        return {name: float(figures[name]) for name in (
            "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "workload_ns")}
    except (ValueError, KeyError, TypeError) as error:
        raise SplitError("%s: no figure %s" % (path, error))


def logic_group(name, master):
    if PHYSICAL.match(master):
        return "tap and fill cells"
    if CLOCK_GATE.match(master):
        return "clock gates (ICG)"
    if SEQUENTIAL.match(master):
        return "sequential cells"
    if CLOCK_BUFFERS.match(name):
        return "clock buffers and inverters"
    if CLOCK_CONTROLLERS.match(name):
        return "clock controllers and hclk mux"
    return "combinational cells"


def table(rows, header, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule]
    for index, row in enumerate([header] + rows):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if aligns[column] == "l" else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return "%.3f" % value


def split(run, limits_path):
    figures = read_figures(os.path.join(run, "report.json"))
    estimates = read_estimates(limits_path)
    macro_pins = dict(read_macro_liberty(path) for path in macro_liberty_paths(run))
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    out = []

    out.append("Power split of %s" % os.path.normpath(run))
    out.append("Workload of %.1f ns, power in mW at the sign-off corner" % figures["workload_ns"])
    out.append("")

    # By macro kind
    kinds = {}
    units = {}
    macros = []
    for name, master, internal, switching, leakage, total in instances:
        if master not in macro_pins:
            continue
        macros.append((name, master, internal))
        unit = name.split(".")[0]
        units.setdefault(master, [])
        if UNIT_NAMES.get(unit, unit) not in units[master]:
            units[master].append(UNIT_NAMES.get(unit, unit))
        estimate = float(estimates.get(master, 0.0))
        row = kinds.setdefault(master, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, internal, switching, leakage, total, estimate, total + estimate)):
            row[index] += value
    if not macros:
        raise SplitError("no instance of %s" % ", ".join(sorted(macro_pins)))
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for master in sorted(kinds, key=lambda kind: -kinds[kind][6]):
        rows.append([master, ", ".join(sorted(units[master])), kinds[master][0]]
                    + [mw(value) for value in kinds[master][1:]])
        totals = [left + right for left, right in zip(totals, kinds[master])]
    rows.append(["macros", "", totals[0]] + [mw(value) for value in totals[1:]])
    macro_total = totals[6]
    out.append("(a) Macros by kind (estimates from %s [power] macro_mw)" % limits_path)
    out.append(table(rows, ["kind", "units", "count", "internal", "switching", "leakage", "Liberty",
                            "estimates", "total"], "llrrrrrrr"))
    out.append("")

    # By macro clock pin
    clock_edges = {}
    for clock in set(PIN_CLOCKS.values()) | {DEFAULT_CLOCK}:
        if clock not in activity:
            raise SplitError("no activity on clock port %s" % clock)
        clock_edges[clock] = activity[clock][0]
    rows = []
    groups = {}
    pin_total = recoverable_total = internal_total = 0.0
    for name, master, internal in sorted(macros):
        unit = name.split(".")[0]
        pin_power = 0.0
        for pin, (rise, fall) in sorted(macro_pins[master].items()):
            clock = PIN_CLOCKS.get((unit, pin), DEFAULT_CLOCK)
            enable = ENABLE_PINS.get(pin)
            for needed in (pin, enable):
                if needed is None or "%s.%s" % (name, needed) not in activity:
                    raise SplitError("no activity on %s.%s" % (name, needed))
            edges = activity["%s.%s" % (name, pin)][0]
            enabled = activity["%s.%s" % (name, enable)][1]
            share = edges / clock_edges[clock]
            # More edges than the clock has means the pin is mapped to the wrong clock
            if share > 1.01:
                raise SplitError("%s.%s toggles faster than %s" % (name, pin, clock))
            power = (rise + fall) / 2 * edges * 1e3
            recoverable = max(0.0, (rise + fall) / 2 * (edges - clock_edges[clock] * enabled) * 1e3)
            pin_power += power
            recoverable_total += recoverable
            group = groups.setdefault((UNIT_NAMES.get(unit, unit), master, pin, clock, enable),
                                      [0, 0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate((1, share, enabled, power, recoverable)):
                group[index] += value
            rows.append([name.replace(".u_macro", ""), pin, clock, "%.4g" % (edges / 1e9), "%.3f" % share,
                         enable, "%.3f" % enabled, mw(power), mw(recoverable)])
        # The pin energy is part of the instance's internal power, never more
        if pin_power > internal * 1.001:
            raise SplitError("%s: clock pins take %.3f mW of %.3f mW internal" % (name, pin_power, internal))
        pin_total += pin_power
        internal_total += internal
    out.append("(b) Macro clock pins. Pin power is the Liberty energy of the clock pin times its edges;")
    out.append("    recoverable power is that of the edges in cycles with the enable low.")
    out.append(table(rows, ["instance", "pin", "clock", "Gedges/s", "of clock", "enable", "enabled",
                            "pin power", "recoverable"], "llllrlrrr"))
    out.append("")
    rows = []
    for (unit, master, pin, clock, enable), group in sorted(groups.items()):
        count = group[0]
        rows.append([unit, master, "%s (%s)" % (pin, clock), count, "%.3f" % (group[1] / count),
                     "%s %.3f" % (enable, group[2] / count), mw(group[3]), mw(group[4])])
    rows.append(["all macro clock pins", "", "", sum(group[0] for group in groups.values()), "", "",
                 mw(pin_total), mw(recoverable_total)])
    out.append("Macro clock pins by group (rates are means over the group)")
    out.append(table(rows, ["unit", "kind", "pin", "pins", "of clock", "enabled", "pin power", "recoverable"],
                     "lllrrlrr"))
    out.append("Clock-pin energy from the macro Liberty: %.3f mW of the macros' %.3f mW internal power"
               % (pin_total, internal_total))
    out.append("")

    # Logic
    logic = {}
    for name, master, internal, switching, leakage, total in instances:
        if master in macro_pins:
            continue
        row = logic.setdefault(logic_group(name, master), [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, internal, switching, leakage, total)):
            row[index] += value
    order = ["clock buffers and inverters", "clock gates (ICG)", "clock controllers and hclk mux",
             "sequential cells", "combinational cells", "tap and fill cells"]
    rows = []
    clock_tree = [0, 0.0, 0.0, 0.0, 0.0]
    logic_total = [0, 0.0, 0.0, 0.0, 0.0]
    for group in order:
        values = logic.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        if group.startswith("clock"):
            clock_tree = [left + right for left, right in zip(clock_tree, values)]
        logic_total = [left + right for left, right in zip(logic_total, values)]
        rows.append([group, values[0]] + [mw(value) for value in values[1:]])
        if group == "clock controllers and hclk mux":
            rows.append(["clock tree", clock_tree[0]] + [mw(value) for value in clock_tree[1:]])
    rows.append(["logic", logic_total[0]] + [mw(value) for value in logic_total[1:]])
    out.append("(c) Logic")
    out.append(table(rows, ["group", "count", "internal", "switching", "leakage", "total"], "lrrrrr"))
    out.append("Sign-off groups: clock %.3f, sequential %.3f, combinational %.3f, macros %.3f"
               % (figures["clock_power_mw"], figures["sequential_power_mw"],
                  figures["combinational_power_mw"], figures["macro_power_mw"]))
    out.append("")

    # Grand total
    total = macro_total + logic_total[4]
    difference = total - figures["power_mw"]
    rows = [["macros with estimates", mw(macro_total)], ["logic", mw(logic_total[4])], ["total", mw(total)],
            ["sign-off power_mw", mw(figures["power_mw"])], ["difference", "%+.3f" % (round(difference, 3) + 0.0)]]
    out.append(table(rows, ["", "mW"], "lr"))
    out.append("Recoverable at the macro clock pins: %.3f mW, leaving %.3f mW before the clock gates' own power"
               % (recoverable_total, figures["power_mw"] - recoverable_total))
    mismatch = None
    if abs(difference) > TOLERANCE_MW:
        mismatch = ("total %.3f mW differs from the sign-off's %.3f mW by %+.3f mW"
                    % (total, figures["power_mw"], difference))
    return "\n".join(out) + "\n", mismatch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/organza_psl")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--out", help="also write the tables here")
    args = parser.parse_args()

    # No stale result is left behind by a failed run
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    try:
        text, mismatch = split(args.run, args.limits)
    except SplitError as error:
        print("FAIL power split: %s" % error, file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if mismatch:
        print("FAIL power split: %s" % mismatch, file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("PASS power split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
