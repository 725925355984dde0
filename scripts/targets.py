#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure"""

import argparse
import glob
import os
import re
import sys

# The specification's limits
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
SLVT_SHARE_MAX = 32.0
CHAIN_COUNT = 16
CHAIN_SPREAD_MAX = 5.0
# Placed instances: the specification estimates about 50,000 at 8 lanes. The
# sizing rule set LANES, and the design plan corrects each level's planned
# size to its measured count and holds it within 5%.
PLACED_ESTIMATE = 50000
# Revision 2 of each level adds about 60 cells, and the spares (704 and 814
# cells, about 1%) come on top of that; revision 3 adds none, and revision 4
# (the lp level) its 28 macro clock gates, and revisions 5 and 6 about 50
# flops and their logic. Every later layout keeps its level's planned size.
PLACED_PLANNED = {"organza_psl": 70400, "organza_psl_x8": 81200}
for level in list(PLACED_PLANNED):
    for revision in ("eco1", "spare", "eco2", "lp", "rev5", "lp_rev6"):
        PLACED_PLANNED["%s_%s" % (level, revision)] = PLACED_PLANNED[level]
PLACED_TOLERANCE = 5.0

# Cells that carry no logic. Fill and decap are left out of the placed
# instance count, taps and end caps out of the logic area and cell shares.
NO_LOGIC_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "ENDCAP"}
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)", re.I)
SPARE_PATTERN = re.compile(r"^spare_\d+_")


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Units, core box from the rows, and the components' masters."""
    units = None
    rows = []
    components = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1], words[2]))
    if units is None or not rows or not components:
        raise ValueError("%s holds no units, rows or components" % path)
    return units, rows, components


def core_area(units, rows, row_height):
    left = min(row[0] for row in rows) / units
    right = max(row[2] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    top = max(row[1] for row in rows) / units + row_height
    return (right - left) * (top - bottom)


def read_chains(path):
    lengths = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "chain":
                lengths[int(words[1])] = int(words[4])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the latest placed or routed stage")
    parser.add_argument("--chains", required=True, help="scan chain list of the stitching step")
    parser.add_argument("--level", default="organza_psl", choices=sorted(PLACED_PLANNED), help="level, for its planned size")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the kit's)")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]
    failures = 0

    def report(name, figure, limit, passed):
        nonlocal failures
        failures += not passed
        print("%-4s %-34s %-22s %s" % ("ok" if passed else "FAIL", name, figure, limit))

    try:
        masters = read_lef_sizes(lefs)
        floor_units, floor_rows, floor_components = read_def(arguments.floorplan)
        placed_units, placed_rows, placed_components = read_def(arguments.placed)
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print("cannot read the inputs: %s" % error)
        print("FAIL")
        return 1

    unknown = sorted({master for _, master in floor_components + placed_components if master not in masters})
    if unknown:
        print("masters missing from the LEFs: %s" % ", ".join(unknown[:5]))
        print("FAIL")
        return 1

    # Utilization at the floorplan, macros counted
    row_height = masters["TAPCELL_ASAP7_75t_R"]["height"]
    logic_area = 0.0
    for _, master in floor_components:
        entry = masters[master]
        if entry["class"] not in NO_LOGIC_CLASSES and not FILL_PATTERN.match(master):
            logic_area += entry["width"] * entry["height"]
    utilization = 100.0 * logic_area / core_area(floor_units, floor_rows, row_height)
    report("utilization at the floorplan", "%.2f%%" % utilization,
           "%.0f%% +- %.0f" % (UTILIZATION, UTILIZATION_TOLERANCE),
           abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE)

    # Placed instances, taps and end caps included
    placed = [master for _, master in placed_components if not FILL_PATTERN.match(master)
              and masters[master]["class"] != "CORE SPACER"]
    planned = PLACED_PLANNED[arguments.level]
    low = planned * (1 - PLACED_TOLERANCE / 100)
    high = planned * (1 + PLACED_TOLERANCE / 100)
    report("placed instances", "%d" % len(placed),
           "%d to %d (planned %d, estimate %d)" % (low, high, planned, PLACED_ESTIMATE), low <= len(placed) <= high)

    # SLVT share of the standard cells
    cells = [master for master in placed if masters[master]["class"].startswith("CORE")
             and masters[master]["class"] not in NO_LOGIC_CLASSES]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report("SLVT share of cells", "%.2f%% (%d of %d)" % (share, slvt, len(cells)),
           "<= %.0f%%" % SLVT_SHARE_MAX, share <= SLVT_SHARE_MAX)

    # Scan chains
    report("scan chains", "%d" % len(chains), "%d" % CHAIN_COUNT, len(chains) == CHAIN_COUNT)
    if chains:
        longest = max(chains.values())
        shortest = min(chains.values())
        spread = 100.0 * (longest - shortest) / longest if longest else 100.0
        report("scan chain lengths", "%d to %d, %.2f%%" % (shortest, longest, spread),
               "<= %.0f%% apart" % CHAIN_SPREAD_MAX, shortest > 0 and spread <= CHAIN_SPREAD_MAX)
    # Spare flip-flops stay off the chains and are counted apart.
    spare_flops = sum(1 for name, master in placed_components
                      if master.startswith("SDFH") and SPARE_PATTERN.match(name))
    scan_flops = sum(1 for master in placed if master.startswith("SDFH")) - spare_flops
    on_chains = sum(chains.values())
    report("scan flops on chains", "%d of %d" % (on_chains, scan_flops),
           "all but %d spares" % spare_flops if spare_flops else "all",
           scan_flops > 0 and on_chains == scan_flops)

    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
