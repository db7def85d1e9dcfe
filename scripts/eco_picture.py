import collections
import os
import re
import struct
import zlib

import pya

# SETTINGS
# klayout -zz -r scripts/eco_picture.py -rd def_path=ECO_DEF -rd base_def_path=BASE_DEF -rd png_path=FILE
# with -rd width=PIXELS and -rd caption=TEXT if wanted
def_path = globals().get("def_path")
base_def_path = globals().get("base_def_path")
png_path = globals().get("png_path")
if not def_path or not base_def_path or not png_path:
    raise RuntimeError("eco picture: give -rd def_path=FILE, -rd base_def_path=FILE and -rd png_path=FILE")
width = int(globals().get("width") or 1200)
caption = globals().get("caption") or os.path.basename(def_path)
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_128x64.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef")]

SPARE = re.compile(r"^spare_([^_]+)_")

# LIBRARY CELLS
# Fill, decap and tap cells have no signal pin and are not drawn, because the
# ECO refills the rows around every cell that it places.
masters = {}
for path in lef_files:
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters[words[1]] = {"size": (0.0, 0.0), "block": False, "signal": False}
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["block"] = words[1] == "BLOCK"
        elif words[0] == "SIZE" and pin is None:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin and words[1] in ("SIGNAL", "CLOCK"):
            master["signal"] = True
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and masters.get(words[1]) is master:
            master = None


# DEF COMPONENTS
# Only the die and the placed components are read, and the file is left at
# the end of its COMPONENTS section.
def read_components(path):
    dbu = 1000.0
    die = None
    components = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = pya.DBox(numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                components[name] = (found.group(2), float(found.group(3)) / dbu, float(found.group(4)) / dbu,
                                    found.group(5))
            elif line.lstrip().startswith("-"):
                raise RuntimeError("eco picture: unplaced or unparsed component in %s: %s" % (path, line.strip()))
    if die is None or not components:
        raise RuntimeError("eco picture: no die area or no components in %s" % path)
    unknown = sorted({master for master, x, y, orient in components.values() if master not in masters})
    if unknown:
        raise RuntimeError("eco picture: no LEF for %s" % ", ".join(unknown[:5]))
    return die, components


die, instances = read_components(def_path)
base_die, base_instances = read_components(base_def_path)
if die != base_die:
    raise RuntimeError("eco picture: the die of %s differs from its base's" % def_path)

# CLASSES
# A cell of the ECO layout that the base layout lacks was added by the ECO,
# unless it is a spare. A base cell that the ECO layout lacks was removed, and
# is drawn where the base had it.
macros = []
base_cells = []
added = []
spares = []
removed = [name for name, (master, x, y, orient) in base_instances.items()
           if name not in instances and masters[master]["signal"]]
moved = 0
for name, (master, x, y, orient) in instances.items():
    if masters[master]["block"]:
        macros.append(name)
    elif not masters[master]["signal"]:
        continue
    elif SPARE.match(name):
        spares.append(name)
    elif name not in base_instances:
        added.append(name)
    else:
        base_cells.append(name)
        moved += base_instances[name][1:] != (x, y, orient)
groups = collections.defaultdict(list)
for name in spares:
    groups[SPARE.match(name).group(1)].append(name)

print("eco picture: %d macros, %d base cells (%d moved), %d added, %d spare in %d groups, %d removed"
      % (len(macros), len(base_cells), moved, len(added), len(spares), len(groups), len(removed)))

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = []


def new_layer(number, colour, dither, frame=None, line_width=1):
    styles.append((number, colour, dither, colour if frame is None else frame, line_width))
    return layout.layer(number, 0)


# The last layer in the list is drawn on top.
base_layer = new_layer(1, 0xe4e4e4, 0)
macro_layer = new_layer(2, 0xf0f0f0, 0, 0x808080)
removed_layer = new_layer(3, 0x1060ff, 0)
added_layer = new_layer(4, 0xe00000, 0)
spare_layer = new_layer(5, 0x00a000, 0)
group_layer = new_layer(6, 0x008000, 1, line_width=2)
outline_layer = new_layer(7, 0x000000, 0)
text_layer = new_layer(8, 0x000000, 0)
text_generator = pya.TextGenerator.default_generator()

# One pixel is about 0.3 um, so a marked cell is drawn at least three pixels
# on a side to be seen. Base cells keep their own size, and the legend is
# sized in pixels too.
margin = 12
pixel = die.width() / (width - 2 * margin)
marker = 3.0 * pixel


def cell_box(entry, smallest=0.0):
    master_name, x, y, orient = entry
    w, h = masters[master_name]["size"]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.DBox(x, y, x + w, y + h)
    grow_x = max(0.0, smallest - box.width()) / 2
    grow_y = max(0.0, smallest - box.height()) / 2
    return box.enlarged(grow_x, grow_y)


def put_text(text, x, y, height, room):
    height = min(height, room * text_generator.dheight() / (len(text) * text_generator.dwidth()))
    region = text_generator.text(text, layout.dbu, height / text_generator.dheight())
    region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    top.shapes(text_layer).insert(region)


for name in macros:
    top.shapes(macro_layer).insert(cell_box(instances[name]))
for name in base_cells:
    top.shapes(base_layer).insert(cell_box(instances[name]))
for name in removed:
    top.shapes(removed_layer).insert(cell_box(base_instances[name], marker))
for name in added:
    top.shapes(added_layer).insert(cell_box(instances[name], marker))
for name in spares:
    top.shapes(spare_layer).insert(cell_box(instances[name], marker))

# Each spare group is boxed by a square of about 30 pixels.
for members in groups.values():
    bounds = pya.DBox()
    for name in members:
        bounds += cell_box(instances[name])
    side = max(24 * pixel, bounds.width(), bounds.height()) + 6 * pixel
    top.shapes(group_layer).insert(pya.DBox(bounds.center().x - side / 2, bounds.center().y - side / 2,
                                            bounds.center().x + side / 2, bounds.center().y + side / 2))

# DIE AND LEGEND
top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(die.left, die.bottom), pya.DPoint(die.left, die.top),
                                            pya.DPoint(die.right, die.top), pya.DPoint(die.right, die.bottom),
                                            pya.DPoint(die.left, die.bottom)], 1.5 * pixel))
entries = [
    (added_layer, "added by the ECO (%d)" % len(added)),
    (spare_layer, "spare cells (%d in %d boxed groups)" % (len(spares), len(groups))),
    (removed_layer, "removed base cells, at their old place (%d)" % len(removed)),
    (base_layer, "base standard cells (%d)" % len(base_cells)),
    (macro_layer, "macros (%d)" % len(macros)),
]
columns = 2
rows = (len(entries) + columns - 1) // columns
legend_height = 15 * pixel
row_pitch = 24 * pixel
column_pitch = die.width() / columns
legend_top = die.bottom - 16 * pixel
for position, (layer, text) in enumerate(entries):
    column, row = position % columns, position // columns
    x = die.left + column * column_pitch
    y = legend_top - (row + 1) * row_pitch
    top.shapes(layer).insert(pya.DBox(x, y, x + 18 * pixel, y + legend_height))
    put_text(text, x + 24 * pixel, y, legend_height, column_pitch - 36 * pixel)
put_text(caption, die.left, legend_top - (rows + 1) * row_pitch, 12 * pixel, die.width())
view_box = pya.DBox(die.left - margin * pixel, legend_top - (rows + 1) * row_pitch - margin * pixel,
                    die.right + margin * pixel, die.top + margin * pixel)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, colour, dither, frame, line_width in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
height = int(round(width * view_box.height() / view_box.width()))
new_png = png_path + ".new"
view.save_image_with_options(new_png, width, height, 0, 1, 0, view_box, False)

# The picture names its generator and its source in a text chunk.
with open(new_png, "rb") as png_file:
    data = png_file.read()
comment = ("Comment\0drawn by scripts/eco_picture.py from %s" % caption).encode("latin-1")
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment) & 0xffffffff)
with open(new_png, "wb") as png_file:
    png_file.write(data[:33] + chunk + data[33:])
os.replace(new_png, png_path)
print("eco picture: %s, %d x %d pixels, %d bytes" % (png_path, width, height, os.path.getsize(png_path)))
