import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "velella_rp"

# layer map and reader options of the kit
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the flow's own folder, so every LEF is given by full path.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x34")]
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_regions = False

# cell layouts of every threshold voltage replace the LEF views
cells = pya.Layout()
for vt in ("R", "L", "SL"):
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Every placed master must have a layout of its own. The SRAMs have none in the kit and stay empty,
# as black boxes for the decks.
black_boxes = {"fakeram_256x64", "fakeram7_256x34"}
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.bbox().empty():
        empty.add(cell.name)
missing = sorted(empty - black_boxes)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} masters, first {missing[0]}")

# Pin shapes
# The layer map puts pin shapes on datatype 251, which the design rule deck does not read. A copy on
# the drawing datatype 0 makes the metal under each pin count as metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)

layout.write(gds_file)
print(f"gds: {top_name} with {top.child_instances()} instances, {copied} pin shapes copied to drawing, "
      f"black boxes {', '.join(sorted(empty & black_boxes))}, written to {gds_file}")
