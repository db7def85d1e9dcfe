import collections
import os
import re
import struct
import zlib

import pya

# SETTINGS
# klayout -zz -r scripts/unit_picture.py -rd def_path=FILE -rd png_path=FILE
# with -rd width=PIXELS and -rd caption=TEXT if wanted
def_path = globals().get("def_path")
png_path = globals().get("png_path")
if not def_path or not png_path:
    raise RuntimeError("unit picture: give -rd def_path=FILE and -rd png_path=FILE")
width = int(globals().get("width") or 1400)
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

# UNITS
# Registers, macros and the cells that the flow names keep the hierarchy in
# their names. The first pattern that matches wins, so counters come before
# the engines that hold them.
UNITS = [
    ("tap A FIFO", 0x1f77b4, r"u_tapa_fifo\."),
    ("tap B FIFO", 0x17becf, r"u_tapb_fifo\."),
    ("lookup and flow table", 0xd62728, r"u_lookup\."),
    ("high-water marks", 0xe377c2, r"u_mark_store\."),
    ("counters", 0xbcbd22, r"u_engine_[ab]\.(g_count\[|count_|cread_)"),
    ("tap A engine", 0x2ca02c, r"u_engine_a\."),
    ("tap B engine", 0xff7f0e, r"u_engine_b\."),
    ("event queue", 0x9467bd, r"u_event_queue\."),
    ("ring node and bridge", 0x8c564b, r"u_ring_(node|bridge)\."),
    ("issue, init, registers", 0x7f7f7f, r"u_(issue|init|registers)\."),
    ("resets, clock muxes", 0x000000, r"u_\w*(reset|clock_mux)\w*[./]"),
    ("scan", 0x4b0082, r"scan_(lockup|out_and)"),
    ("clock tree", 0x00bfff, r"clkbuf_"),
]
OTHER = ("not attributed", 0xd0d0d0)
MACRO_NAMES = {
    "u_tapa_fifo": "tap A FIFO",
    "u_tapb_fifo": "tap B FIFO",
    "u_lookup": "flow table",
    "u_mark_store": "marks",
}
unit_patterns = [(name, re.compile(pattern)) for name, colour, pattern in UNITS]

# The derivative holds the block as u_tlc, so its names carry that prefix.
WRAPPER = re.compile(r"^u_tlc\.")


def unit_of(name):
    name = WRAPPER.sub("", name)
    for unit, pattern in unit_patterns:
        if pattern.match(name):
            return unit
    return None


def macro_label(name):
    name = WRAPPER.sub("", name)
    engine = re.match(r"u_engine_([ab])\.(g_count)?", name)
    if engine:
        tap = engine.group(1).upper()
        return "tap %s %s" % (tap, "counters" if engine.group(2) else "intervals")
    return MACRO_NAMES.get(name.split(".")[0], name)


# LIBRARY CELLS
masters = {}
for path in lef_files:
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters[words[1]] = {"size": (0.0, 0.0), "block": False, "dirs": {}, "clocks": set(), "signal": False}
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["block"] = words[1] == "BLOCK"
        elif words[0] == "SIZE" and pin is None:
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            master["dirs"][pin] = words[1]
        elif words[0] == "USE" and pin:
            if words[1] == "CLOCK":
                master["clocks"].add(pin)
            if words[1] in ("SIGNAL", "CLOCK"):
                master["signal"] = True
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
            master = None

# DEF COMPONENTS AND NETS
# Only the connections of each net are read, not its wires.
dbu = 1000.0
die = None
instances = {}
net_pins = {}
section = None
net_name = None
net_text = ""
with open(def_path) as def_file:
    for line in def_file:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = pya.DBox(numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            found = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                instances[name] = (found.group(2), float(found.group(3)) / dbu, float(found.group(4)) / dbu, found.group(5))
            continue
        if line.startswith("    - "):
            net_name = line.split()[1].replace("\\", "")
            net_text = line[6 + len(line.split()[1]):]
        elif net_name is not None and line.lstrip().startswith("("):
            net_text += line
        else:
            continue
        if "+" in net_text or ";" in net_text:
            head = re.split(r"[+;]", net_text)[0]
            net_pins[net_name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            net_name = None

if die is None or not instances:
    raise RuntimeError("unit picture: no die area or no components in %s" % def_path)
unknown = sorted({master for master, x, y, orient in instances.values() if master not in masters})
if unknown:
    raise RuntimeError("unit picture: no LEF for %s" % ", ".join(unknown[:5]))

# ATTRIBUTION
# Synthesis leaves the logic cells and their nets without hierarchy, so a
# cell takes the unit of the nearest named register or macro that it feeds,
# and what feeds none takes the unit of its nearest named driver. Clock and
# scan pins join every unit, so they are not followed, and the buffers that
# only drive scan pins count as scan.
drawn = [name for name, (master, x, y, orient) in instances.items() if masters[master]["signal"]]
drawn_set = set(drawn)
unit = {}
for name in drawn:
    found = unit_of(name)
    if found:
        unit[name] = found
named = len(unit)

inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
scan_inputs = collections.defaultdict(list)
for net, pins in net_pins.items():
    driver = None
    loads = []
    scan_loads = []
    for inst, pin in pins:
        if inst == "PIN" or inst not in drawn_set:
            continue
        master = masters[instances[inst][0]]
        if master["dirs"].get(pin) == "OUTPUT":
            driver = inst
        elif pin in ("SI", "SE"):
            scan_loads.append(inst)
        elif pin not in master["clocks"]:
            loads.append(inst)
    if driver:
        for load in loads:
            inputs[load].append(driver)
            outputs[driver].append(load)
        for load in scan_loads:
            scan_inputs[load].append(driver)

for neighbours in (inputs, outputs):
    queue = collections.deque(name for name in unit if unit[name] != "clock tree")
    while queue:
        name = queue.popleft()
        for neighbour in neighbours[name]:
            if neighbour not in unit:
                unit[neighbour] = unit[name]
                queue.append(neighbour)

queue = collections.deque()
for name in list(scan_inputs):
    for driver in scan_inputs[name]:
        if driver not in unit:
            unit[driver] = "scan"
            queue.append(driver)
while queue:
    for driver in inputs[queue.popleft()]:
        if driver not in unit:
            unit[driver] = "scan"
            queue.append(driver)

counts = collections.Counter(unit.get(name, OTHER[0]) for name in drawn)
print("unit picture: %d cells and macros drawn, %d named, %d attributed through their nets, %d not attributed"
      % (len(drawn), named, len(unit) - named, counts[OTHER[0]]))
for name, colour, pattern in UNITS + [OTHER + ("",)]:
    print("unit picture: %-24s %6d" % (name, counts[name]))

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layer_index = {}
styles = []


def new_layer(number, colour, dither, frame=None):
    index = layout.layer(number, 0)
    styles.append((number, colour, dither, colour if frame is None else frame))
    return index


cell_layers = {}
macro_layers = {}
for number, (name, colour, pattern) in enumerate(UNITS + [OTHER + ("",)]):
    cell_layers[name] = new_layer(number + 1, colour, 0)
    macro_layers[name] = new_layer(number + 101, colour, 9, 0x000000)
outline_layer = new_layer(200, 0x000000, 1)
text_layer = new_layer(201, 0x000000, 0)
text_generator = pya.TextGenerator.default_generator()


def put_text(text, x, y, height, vertical=False):
    region = text_generator.text(text, layout.dbu, height / text_generator.dheight())
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    top.shapes(text_layer).insert(region)


def text_length(text, height):
    return len(text) * height * text_generator.dwidth() / text_generator.dheight()


for name in drawn:
    master_name, x, y, orient = instances[name]
    master = masters[master_name]
    w, h = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.DBox(x, y, x + w, y + h)
    name_unit = unit.get(name, OTHER[0])
    if not master["block"]:
        top.shapes(cell_layers[name_unit]).insert(box)
        continue
    top.shapes(macro_layers[name_unit]).insert(box)
    label = macro_label(name)
    vertical = h > w
    long_side, short_side = (h, w) if vertical else (w, h)
    height = min(0.35 * short_side, 0.85 * long_side / max(1, len(label)) / 0.75, 4.0)
    length = text_length(label, height)
    if vertical:
        put_text(label, x + (w + height) / 2, y + (h - length) / 2, height, True)
    else:
        put_text(label, x + (w - length) / 2, y + (h - height) / 2, height)

# DIE AND LEGEND
top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(die.left, die.bottom), pya.DPoint(die.left, die.top),
                                            pya.DPoint(die.right, die.top), pya.DPoint(die.right, die.bottom),
                                            pya.DPoint(die.left, die.bottom)], 0.4))
entries = UNITS + [OTHER + ("",)]
columns = 3
rows = (len(entries) + columns - 1) // columns
legend_height = 5.0
row_pitch = 8.0
column_pitch = die.width() / columns
legend_top = die.bottom - 6.0
for position, (name, colour, pattern) in enumerate(entries):
    column, row = position % columns, position // columns
    x = die.left + column * column_pitch
    y = legend_top - (row + 1) * row_pitch
    top.shapes(cell_layers[name]).insert(pya.DBox(x, y, x + 6.0, y + legend_height))
    put_text("%s (%d)" % (name, counts[name]), x + 8.0, y, legend_height)
put_text("macros hatched and labelled, standard cells filled, %s" % caption,
         die.left, legend_top - (rows + 1) * row_pitch, legend_height * 0.8)
view_box = pya.DBox(die.left - 4.0, legend_top - (rows + 1.5) * row_pitch, die.right + 4.0, die.top + 4.0)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, colour, dither, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
height = int(round(width * view_box.height() / view_box.width()))
view.save_image_with_options(png_path, width, height, 0, 1, 0, view_box, False)

# The picture names its generator and its source in a text chunk.
with open(png_path, "rb") as png_file:
    data = png_file.read()
comment = ("Comment\0drawn by scripts/unit_picture.py from %s" % caption).encode("latin-1")
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment) & 0xffffffff)
with open(png_path, "wb") as png_file:
    png_file.write(data[:33] + chunk + data[33:])
print("unit picture: %s, %d x %d pixels, %d bytes" % (png_path, width, height, os.path.getsize(png_path)))
