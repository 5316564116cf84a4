"""Picture of one layer's global-route usage over capacity per gcell, from scripts/congestion_picture.tcl's table."""
import argparse
import itertools
import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage over capacity in tenths, low to high, then overflow
SCALE = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8", "#fee090", "#fdae61", "#f46d43", "#d73027",
         "#a50026"]
OVERFLOW = "#000000"
MACRO = "#ffffff"
TEXT = "#000000"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--table", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_picture: {message}")


# table
layer = die = None
macros = []
columns = rows = None
gcells = {}
try:
    with open(arguments.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            try:
                if fields[0] == "layer" and len(fields) == 2:
                    layer = fields[1]
                elif fields[0] == "die" and len(fields) == 5:
                    die = db.DBox(*map(float, fields[1:]))
                elif fields[0] == "macro" and len(fields) == 5:
                    macros.append(db.DBox(*map(float, fields[1:])))
                elif fields[0] == "columns":
                    columns = [float(value) for value in fields[1:]]
                elif fields[0] == "rows":
                    rows = [float(value) for value in fields[1:]]
                elif fields[0] == "gcell" and len(fields) == 5:
                    i, j, capacity, usage = map(int, fields[1:])
                    gcells[i, j] = (capacity, usage)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{arguments.table}:{number}: cannot read: {line.strip()}")
except OSError as error:
    fail(f"cannot read {arguments.table}: {error}")
if layer is None or die is None or not columns or not rows:
    fail(f"{arguments.table} lacks the layer, die, columns or rows")
if len(gcells) != len(columns) * len(rows):
    fail(f"{arguments.table} has {len(gcells)} gcells for a grid of {len(columns)} x {len(rows)}")

# one layer a colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
colours = SCALE + [OVERFLOW, MACRO, TEXT]
layers = [layout.layer(number, 0) for number in range(len(colours))]
macro_layer, text_layer = layers[len(SCALE) + 1:]

# gcells, each run of one colour along a row as one box
edges_x = columns + [die.right]
edges_y = rows + [die.top]
over = 0
for j in range(len(rows)):
    levels = []
    for i in range(len(columns)):
        capacity, usage = gcells[i, j]
        if usage > capacity:
            levels.append(len(SCALE))
            over += 1
        else:
            levels.append(min(10 * usage // capacity, len(SCALE) - 1) if capacity > 0 else 0)
    start = 0
    for level, run in itertools.groupby(levels):
        end = start + len(list(run))
        top.shapes(layers[level]).insert(db.DBox(edges_x[start], edges_y[j], edges_x[end], edges_y[j + 1]))
        start = end

for macro in macros:
    top.shapes(macro_layer).insert(macro)

# scale under the die
swatch = die.width() / 24
height = die.height() * 0.04
bottom = die.bottom - height * 1.6
left = die.center().x - swatch * (len(SCALE) + 2) / 2
for level in range(len(SCALE) + 1):
    x = left + swatch * (level + (1 if level == len(SCALE) else 0))
    top.shapes(layers[level]).insert(db.DBox(x, bottom, x + swatch, bottom + height))
font = db.TextGenerator.default_generator()
labels = [("0", left), ("0.5", left + swatch * 5), ("1", left + swatch * 10), ("> 1", left + swatch * 11.5)]
for text, x in labels:
    glyphs = font.text(text, layout.dbu)
    size = height * 0.7 / (glyphs.bbox().height() * layout.dbu)
    glyphs = font.text(text, layout.dbu, size)
    width = glyphs.bbox().width() * layout.dbu
    shift = db.DCplxTrans(1, 0, False, x - width / 2, bottom - height * 0.9)
    top.shapes(text_layer).insert(glyphs.transformed(shift.to_itrans(layout.dbu)))

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, colour in enumerate(colours):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if colour == MACRO else 0
    node.width = 2 if colour == MACRO else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = db.DBox(die.left, bottom - height * 1.2, die.right, die.top).enlarged(die.width() * 0.01, die.height() * 0.01)
height_px = round(arguments.width * frame.height() / frame.width())
try:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    view.save_image_with_options(arguments.out, arguments.width, height_px, 0, 1, 0, frame, False)
except (OSError, RuntimeError) as error:
    fail(f"cannot write {arguments.out}: {error}")
if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
    fail(f"no picture written to {arguments.out}")
print(f"{arguments.out}: {layer} {len(columns)} x {len(rows)} gcells, {over} over capacity, {len(macros)} macros, "
      f"{arguments.width} x {height_px} px")
