import os
import re

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_dir = os.environ["KIT_DIR"]
stage_dir = os.environ["STAGE_DIR"]
design = os.environ["DESIGN"]
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# LAYOUT OPTIONS
# LEF paths are absolute, since KLayout otherwise looks for them beside the DEF and drops the vias with only a
# warning. The kit's map puts each pin on its drawing and pin datatypes, with its label on the text datatype.
technology = pya.Technology()
technology.load(os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [
    os.path.abspath(os.path.join(kit_dir, f"{design}.tech.lef")),
    os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in srams]
config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(os.path.join(stage_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: the DEF holds no cell {design}")

# CELL LAYOUTS
# The LEF abstracts give way to the kit's layouts. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", f"{name}.gds"))

# TOP CELL ALONE
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# CHECKS
# The SRAMs' layouts hold a few empty placeholder cells of their bit kit. Any other empty cell lost its layout.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"gds: cells without layout {empty[:20]}, orphan cells {orphans[:20]}")

# PINS
# Every port needs its shape on a pin datatype and its label on the text datatype.
ports = set()
with open(os.path.join(stage_dir, "final.def")) as handle:
    in_pins = False
    for line in handle:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            ports.add(line.split()[1])
labels = set()
pin_shapes = 0
design_cell = stream.cell(design)
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == 25:
        for shape in design_cell.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    elif info.datatype == 2:
        pin_shapes += design_cell.shapes(index).size()
missing = sorted(ports - labels)
if missing:
    raise RuntimeError(f"gds: {len(missing)} ports without a label, such as {missing[:10]}")
print(f"gds: {len(ports)} ports labelled, {pin_shapes} pin shapes, {sum(1 for _ in stream.each_cell())} cells")

stream.write(os.path.join(stage_dir, "final.gds"))
