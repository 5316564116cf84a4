"""Picture of the routed block from its GDS, in the kit's layer colours."""
import argparse
import glob
import os
import sys

import klayout.lay as lay

ROUTING = {f"{metal}.drawing" for metal in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]}
OUTLINE = "prBoundary.boundary"
WHITE = 0xffffff

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"layout_picture: {message}")


# kit layer properties
tech = os.path.join(os.environ.get("PDK_ROOT", "$PDK_ROOT"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
properties = glob.glob(os.path.join(tech, "*.lyp"))
if len(properties) != 1:
    fail(f"expected one layer properties file (.lyp) in {tech}, found {len(properties)}")

# layout
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
try:
    view.load_layout(arguments.gds, True)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
layout = view.active_cellview().layout()
if len(layout.top_cells()) != 1 or layout.top_cell().dbbox().empty():
    fail(f"{arguments.gds} does not have one top cell with shapes")
top = layout.top_cell()
die = top.dbbox()
view.load_layer_props(properties[0])
view.max_hier()

# routing layers and the die outline only
shown = set()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.name in ROUTING or node.name == OUTLINE
    node.valid = True
    if node.visible:
        shown.add(node.name)
    # The Metal1 rails of every row would otherwise paint the whole core in one colour.
    if node.name == "Metal1.drawing":
        node.fill_brightness = node.frame_brightness = -80
    # Every standard cell carries this outline too, so only the top cell's own one is drawn.
    if node.name == OUTLINE:
        node.source = f"{node.source_layer}/{node.source_datatype} #0..1"
        node.frame_color = WHITE
        node.line_style = 0
        node.width = 3
    layer.next()
if shown != ROUTING | {OUTLINE}:
    fail(f"layer properties lack {sorted((ROUTING | {OUTLINE}) - shown)}")

# macro outlines, the hierarchical cells placed in the top cell
markers = []
for child in top.each_child_cell():
    if layout.cell(child).hierarchy_levels() > 0:
        for parent in layout.cell(child).each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                markers.append(lay.Marker(view))
                markers[-1].set(parent.child_inst().dbbox())
                markers[-1].color = WHITE
                markers[-1].line_width = 3
                markers[-1].dither_pattern = 1

# the whole die with a small margin
height = round(arguments.width * die.height() / die.width())
frame = die.enlarged(die.width() * 0.01, die.height() * 0.01)
try:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    # Drawn three times oversampled, so dense routing shades rather than saturates.
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, frame, False)
except (OSError, RuntimeError) as error:
    fail(f"cannot write {arguments.out}: {error}")
if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
    fail(f"no picture written to {arguments.out}")
print(f"{arguments.out}: {top.name} {die.width():.1f} x {die.height():.1f} um, {len(markers)} macros, "
      f"{arguments.width} x {height} px")
