#!/usr/bin/env python3
# GDS of cmc_top from its final DEF, with the kit's cell layouts and the partition's GDS merged in
# Usage: top_gds.py BUILD CORR_LEF CORR_GDS

import os
import re
import sys
from pathlib import Path

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: top_gds.py BUILD CORR_LEF CORR_GDS")
build = Path(sys.argv[1])
corr_lef = Path(sys.argv[2])
corr_gds = Path(sys.argv[3])
def_file = build / "6_final.def"
gds_file = build / "6_final.gds"

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
cells = kit / "libs.ref/sg13g2_stdcell"
lef_files = [cells / "lef/sg13g2_tech.lef", cells / "lef/sg13g2_stdcell.lef", corr_lef]
partitions = ["u_corr0", "u_corr1", "u_corr2", "u_corr3"]
sram_masters = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


for path in [def_file, corr_lef, corr_gds]:
    if not path.is_file():
        fail(f"{path} is missing")

# Reader settings
# The LEF files are named by absolute path, because the kit's .lyt counts them from the DEF's
# folder and a DEF read from elsewhere loses its vias with only a warning. Instance names are
# kept as a property, so that the partitions can be found in the GDS.
config = db.LEFDEFReaderConfiguration()
config.map_file = str(kit / "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = [str(path.resolve()) for path in lef_files]
config.read_lef_with_def = False
config.dbu = 0.001
config.via_cellname_prefix = "VIA_"
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.instance_property_name = "name"

macro_layouts = []
for path in [cells / "gds/sg13g2_stdcell.gds", corr_gds]:
    layout = db.Layout()
    layout.read(str(path))
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts
corr_source = macro_layouts[1]
if corr_source.top_cell() is None or corr_source.top_cell().name != "cmc_corr":
    fail(f"{corr_gds} has no single top cell cmc_corr")

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(str(def_file), options)
top = layout.top_cell()
if top is None or top.name != "cmc_top":
    fail(f"{def_file} gives no single top cell cmc_top")

# Every placed master has its layout
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(config.via_cellname_prefix):
        placed[name] = placed.get(name, 0) + 1
empty = [name for name in placed if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell()]
if empty:
    fail(f"{len(empty)} masters have no layout, for example {empty[:5]}")


def shape_count(source, cell, layer_number):
    layer = source.find_layer(layer_number, 0)
    if layer is None:
        return 0
    return sum(1 for _ in cell.begin_shapes_rec(layer))


# Partition layout, whole, with its SRAMs
# Metal1 to Metal5 of the merged cell must count as many shapes as the partition's own GDS.
corr_cell = layout.cell("cmc_corr")
for number in (8, 10, 30, 50, 67):
    merged = shape_count(layout, corr_cell, number)
    source = shape_count(corr_source, corr_source.top_cell(), number)
    if merged != source or source == 0:
        fail(f"cmc_corr has {merged} shapes on layer {number} in the GDS against {source} in {corr_gds}")
sram_cells = {cell.name.split("$")[0] for cell in layout.each_cell() if cell.name.split("$")[0] in sram_masters}
if sram_cells != set(sram_masters):
    fail(f"the partition's SRAMs {sorted(set(sram_masters) - sram_cells)} are missing")

# Partition instances and their orientation
# Each instance of cmc_corr stands where the DEF places it, and its clk label lands on the LEF
# pin as the DEF's orientation turns it. A mirrored copy with the wrong flip keeps its outline but
# moves the label to the far edge.
text = def_file.read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
lef_text = corr_lef.read_text()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef_text).groups())
clk_pin = re.search(r"PIN clk\b.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", lef_text, re.S)
pin_low_x, pin_low_y, pin_high_x, pin_high_y = (float(value) for value in clk_pin.groups())
label_layer = layout.find_layer(30, 25)
labels = [shape.text_pos for shape in corr_cell.shapes(label_layer).each() if shape.is_text() and shape.text_string == "clk"]
if label_layer is None or len(labels) != 1:
    fail("the partition's GDS has no single clk label on Metal3")
# The text position comes as a vector, which a transformation only turns: make it a point.
label = db.Point(labels[0].x, labels[0].y)
found = {}
for instance in top.each_inst():
    if instance.cell.name == "cmc_corr":
        found[instance.property("name")] = instance
if sorted(found) != partitions:
    fail(f"partition instances in the GDS: {sorted(found)}")
for name in partitions:
    match = re.search(rf"^\s*- {re.escape(name)} cmc_corr .*?\( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not match:
        fail(f"{name} is not placed in {def_file}")
    x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
    if orientation not in ("N", "FN"):
        fail(f"{name} stands {orientation}, and this check knows only N and FN")
    box = found[name].bbox()
    expected_box = db.Box(x, y, x + round(width * units), y + round(height * units))
    if box != expected_box:
        fail(f"{name} covers {box} in the GDS and {expected_box} in the DEF")
    if orientation == "N":
        pin_x = (x / units + pin_low_x, x / units + pin_high_x)
    else:
        pin_x = (x / units + width - pin_high_x, x / units + width - pin_low_x)
    pin_y = (y / units + pin_low_y, y / units + pin_high_y)
    placed_label = found[name].trans * label
    if not (pin_x[0] <= placed_label.x / units <= pin_x[1] and pin_y[0] <= placed_label.y / units <= pin_y[1]):
        fail(f"{name} ({orientation}) has its clk label at {placed_label} off the pin at {pin_x}, {pin_y}")
    print(f"gds: {name} {orientation} at ({x / units:.2f}, {y / units:.2f}), clk label on its pin")

# Vias of the signal routes
# Each via name in the DEF's NETS section must come out as a via cell with cuts, once a use.
via_names = set(re.findall(r"^VIA\s+(\S+)", lef_files[0].read_text(), re.M | re.I))
via_names |= set(re.findall(r"^\s*- (\S+)", re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M).group(1), re.M))
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
via_uses = {}
for name in re.findall(r"\)\s+(\S+)", nets):
    if name in via_names:
        via_uses[name] = via_uses.get(name, 0) + 1
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(config.via_cellname_prefix):
        instances[name] = instances.get(name, 0) + instance.size()
cut_layers = [layout.layer(number, 0) for number in (19, 29, 49, 66)]
missing = []
for name, uses in via_uses.items():
    cell = layout.cell(config.via_cellname_prefix + name)
    cuts = 0 if cell is None else sum(cell.shapes(layer).size() for layer in cut_layers)
    if cuts == 0 or instances.get(cell.name, 0) < uses:
        missing.append(name)
if not via_uses or missing:
    fail(f"{sum(via_uses.values())} signal vias in the DEF, these missing from the GDS: {missing[:10]}")

layout.write(str(gds_file))
print(f"gds: {gds_file}, {sum(placed.values())} instances of {len(placed)} masters, "
      f"{sum(via_uses.values())} signal vias of {len(via_uses)} kinds")
