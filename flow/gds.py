"""Final GDS: the routed DEF with the kit's cell layouts in place of their abstracts."""
import glob
import os
import re
import sys

import klayout.db as kdb

def_file, gds_file = sys.argv[1], sys.argv[2]
top_name = os.environ.get("DESIGN_NAME", "organza_psl")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The SRAM abstracts have no layout in the kit, so their cells stay empty
# and are read as black boxes.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# Reader settings and layer map from the platform's technology file
# Its LEF list counts from the DEF's folder, so absolute paths replace it;
# without them the routed vias would be lost with only a warning.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = kdb.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_name):
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# Abstracts out, layouts in
macro_names = set()
for lef in lef_files[1:]:
    with open(lef) as handle:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()
for gds in gds_files:
    layout.read(gds)

# Only the design's own tree goes out, cells kept as instances
result = kdb.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

empty = sorted({cell.name for cell in result.each_cell()
                if cell.name in macro_names and cell.bbox().empty() and not allow_empty.fullmatch(cell.name)})
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

result.write(gds_file)
print(f"gds: wrote {gds_file}, {sum(1 for _ in result.each_cell())} cells, top {top_name}")
