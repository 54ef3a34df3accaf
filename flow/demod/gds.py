import os
import re

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit_dir = os.environ["KIT_DIR"]
stage_dir = os.environ["STAGE_DIR"]
lane_dir = os.environ["LANE_DIR"]
design = os.environ["DESIGN"]
lane = "demod_lane"


def fail(message):
    """Stops the run with an error. KLayout ends a script that calls sys.exit with status 0 and no message."""
    raise RuntimeError(f"gds: {message}")


def same_layout(first, second):
    """Two cells of different layouts with the same shapes on the same layers and the same bounding box."""
    if first.dbbox() != second.dbbox():
        return False
    first_layout, second_layout = first.layout(), second.layout()
    for index in second_layout.layer_indexes():
        other = first_layout.find_layer(second_layout.get_info(index))
        count = second.shapes(index).size()
        if count and (other is None or first.shapes(other).size() != count):
            return False
    return True


def copy_contents(target, source, mapping):
    """Shapes and instances of source into target, with the child cells taken over by import_cell."""
    layout = target.layout()
    for index in source.layout().layer_indexes():
        if source.shapes(index).size():
            target.shapes(layout.layer(source.layout().get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = import_cell(layout, instance.cell, mapping)
        target.insert(array)


def import_cell(layout, source, mapping):
    """The cell of layout that stands for source: one of the same name and layout, or a new copy."""
    if source.cell_index() in mapping:
        return mapping[source.cell_index()]
    existing = layout.cell(source.name)
    if existing is not None and not existing.is_empty() and same_layout(existing, source):
        mapping[source.cell_index()] = existing.cell_index()
        return existing.cell_index()
    name = source.name if existing is None else layout.unique_cell_name(source.name)
    target = layout.create_cell(name)
    mapping[source.cell_index()] = target.cell_index()
    copy_contents(target, source, mapping)
    return target.cell_index()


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
    os.path.abspath(os.path.join(lane_dir, "views", f"{lane}.lef")),
]
config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(os.path.join(stage_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")
lane_cell = layout.cell(lane)
if lane_cell is None:
    fail(f"the DEF holds no cell {lane}")
with open(os.path.join(lane_dir, "views", f"{lane}.lef")) as handle:
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups())
outline = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))

# CELL LAYOUTS
# The LEF abstracts give way to the kit's cell layouts. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))

# LANE LAYOUT
# The routed lane's GDS fills the lane's cell. Its kit cells and vias stand for the top's own where their layouts
# agree, and its SRAMs come with it. The lane's layout must lie inside the outline of the abstract the top was
# placed with.
lane_layout = pya.Layout()
lane_layout.read(os.path.join(lane_dir, "final.gds"))
lane_source = lane_layout.cell(lane)
if lane_source is None:
    fail(f"{lane_dir}/final.gds holds no cell {lane}")
if lane_layout.dbu != layout.dbu:
    fail(f"the lane's GDS has a database unit of {lane_layout.dbu} um, the top {layout.dbu} um")
if not outline.contains(lane_source.bbox().p1) or not outline.contains(lane_source.bbox().p2):
    fail(f"the lane's layout {lane_source.dbbox()} leaves its abstract's outline {outline.to_dtype(layout.dbu)}")
mapping = {lane_source.cell_index(): lane_cell.cell_index()}
copy_contents(lane_cell, lane_source, mapping)
renamed = [layout.cell(index).name for source, index in mapping.items()
           if layout.cell(index).name != lane_layout.cell(source).name]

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
    fail(f"cells without layout {empty[:20]}, orphan cells {orphans[:20]}")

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
    fail(f"{len(missing)} ports without a label, such as {missing[:10]}")
print(f"gds: lane layout {lane_source.dbbox()} inside its outline {outline.to_dtype(layout.dbu)}, {len(mapping)} lane cells, "
      f"{len(renamed)} renamed {renamed[:10]}")
print(f"gds: {len(ports)} ports labelled, {pin_shapes} pin shapes, {sum(1 for _ in stream.each_cell())} cells")

stream.write(os.path.join(stage_dir, "final.gds"))
