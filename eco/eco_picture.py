#!/usr/bin/env python3
"""Pictures of revision 2 from its DEF: the whole block with the ECO region
marked, and a close-up in which the new cells are red."""
import argparse
import glob
import os
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name, master, float(x) / units, float(y) / units, orient))
    if die is None or not cells:
        sys.exit("no die area or no components in %s" % path)
    return die, cells


def svg(path, window, pixels, shapes):
    x0, y0, x1, y1 = window
    scale = pixels / (x1 - x0)
    height = (y1 - y0) * scale
    out = open(path, "w")
    out.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (pixels, height))
    out.write('<rect width="100%%" height="100%%" fill="black"/>\n')
    for x, y, width, tall, colour, line in shapes:
        if x + width < x0 or x > x1 or y + tall < y0 or y > y1:
            continue
        # The renderer stops at a shape that starts off the picture, so each is clipped to it.
        left = max((x - x0) * scale, 0.0)
        top = max((y1 - y - tall) * scale, 0.0)
        right = min((x + width - x0) * scale, pixels)
        bottom = min((y1 - y) * scale, height)
        out.write('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s" stroke="%s" stroke-width="0.5"/>\n'
                  % (left, top, right - left, bottom - top, colour, line))
    out.write("</svg>\n")
    out.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="new cells, one name a line")
    parser.add_argument("--layout", required=True, help="SVG of the whole block")
    parser.add_argument("--close-up", required=True, help="SVG of the ECO region")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the new cells")
    parser.add_argument("--ring", type=float, default=0.0, help="um of a red square around each new cell, to show it at the whole block's scale")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_sizes(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                       + [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")])
    die, cells = read_def(arguments.def_path)
    new = set(line.split()[0] for line in open(arguments.cells) if line.strip())
    if not new:
        sys.exit("no new cells listed")

    shapes = []
    marked = []
    rings = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit("no size for %s" % master)
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if name in new:
            marked.append((x, y, width, tall, "#ff2020", "#ffffff"))
            if arguments.ring:
                ring = arguments.ring
                rings.append((x - ring, y - ring, width + 2 * ring, tall + 2 * ring, "#ff2020", "#ffffff"))
        elif master.startswith("fake"):
            shapes.append((x, y, width, tall, "#3c8c3c", "#3c8c3c"))
        elif not master.startswith(("FILLER", "TAPCELL")):
            shapes.append((x, y, width, tall, "#50607a", "#2a3445"))
    found = set(name for name, _, _, _, _ in cells) & new
    if found != new:
        sys.exit("new cells missing from the DEF: %s" % ", ".join(sorted(new - found)[:5]))

    left = min(shape[0] for shape in marked)
    bottom = min(shape[1] for shape in marked)
    right = max(shape[0] + shape[2] for shape in marked)
    top = max(shape[1] + shape[3] for shape in marked)
    print("ECO region: (%.2f, %.2f) to (%.2f, %.2f) um, %d cells" % (left, bottom, right, top, len(marked)))

    region = (left - arguments.margin, bottom - arguments.margin, right + arguments.margin, top + arguments.margin)
    frame = (region[0], region[1], region[2] - region[0], region[3] - region[1], "none", "#ffff40")
    svg(arguments.layout, die, 1200, shapes + [frame] + marked + rings)
    svg(arguments.close_up, region, 1200, shapes + marked)


main()
