#!/usr/bin/env python3
"""Routed netlist without its fill cells and taps, and the models of the cells it uses."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "occ"))
from occ_cone import INSTANCE, read_models, rvt_name, strip_name, write_models  # noqa: E402

PINLESS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        statements = handle.read().split(";")

    models, primitives = read_models(options.models)
    kept = []
    cells = {}
    dropped = 0
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            kept.append(statement)
            continue
        cell, name = match.group(1), strip_name(match.group(2))
        if PINLESS.match(cell):
            dropped += 1
            continue
        if cell not in MACROS and rvt_name(cell) not in models:
            sys.exit(f"no cell model for {name} ({cell})")
        if cell not in MACROS:
            cells[name] = (cell, None)
        kept.append(statement)

    if not cells:
        sys.exit(f"no cell in {options.netlist}")
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "flush_netlist.v"), "w") as handle:
        handle.write(";".join(kept))
    used = write_models(os.path.join(options.out, "flush_cells.v"), cells, set(cells), models, primitives)
    print(f"netlist: {len(cells)} cells of {len(used)} types, {dropped} fill cells and taps dropped")


if __name__ == "__main__":
    main()
