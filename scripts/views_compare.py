import argparse
import hashlib
import os
import re
import sys
from collections import Counter

# Views that are compared by content alone, as NAME plus the suffix
WHOLE_FILES = [".gds", ".v", "_ss.spef", "_tt.spef", "_ff.spef", "_func.sdc", "_shift.sdc"]

TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                "fall_constraint"}

# The abstract's statements and coordinates compare exactly
EXACT = argparse.Namespace(relative_tolerance=0.0, time_tolerance=0.0)


def fail(message):
    print(f"VIEWS COMPARE ERROR: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")


class Report:
    def __init__(self):
        self.differences = Counter()

    def difference(self, view, text):
        self.differences[view] += 1
        print(f"difference: {view}: {text}")

    def note(self, view, text):
        print(f"views compare: {view}: {text}")


# LIBERTY TEXT
# A group is (kind, arguments, simple attributes, complex attributes,
# subgroups), with the attributes in file order.
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}():;,])|([^\s{}():;,"]+)', re.S)


def liberty_tokens(text, path):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}: line {line} cannot be parsed")
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("mark", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def expect(mark):
        nonlocal position
        if position >= len(tokens) or tokens[position] != ("mark", mark):
            found = tokens[position][1] if position < len(tokens) else "the end"
            fail(f"{path}: '{mark}' expected, found '{found}' at token {position}")
        position += 1

    def peek(mark):
        return position < len(tokens) and tokens[position] == ("mark", mark)

    def body():
        nonlocal position
        simple, complex_, groups = [], [], []
        while not peek("}"):
            if position >= len(tokens):
                fail(f"{path}: a group is not closed")
            kind, name = tokens[position]
            if kind != "word":
                fail(f"{path}: an attribute name expected, found '{name}' at token {position}")
            position += 1
            if peek(":"):
                position += 1
                value = []
                while not peek(";") and not peek("}"):
                    value.append(tokens[position][1])
                    position += 1
                if peek(";"):
                    position += 1
                simple.append((name, " ".join(value)))
            elif peek("("):
                position += 1
                arguments = []
                while not peek(")"):
                    if position >= len(tokens):
                        fail(f"{path}: an argument list is not closed")
                    if tokens[position] != ("mark", ","):
                        arguments.append(tokens[position][1])
                    position += 1
                position += 1
                if peek("{"):
                    position += 1
                    groups.append((name, arguments) + body())
                    expect("}")
                else:
                    if peek(";"):
                        position += 1
                    complex_.append((name, arguments))
            else:
                fail(f"{path}: attribute {name} has neither ':' nor '('")
        return simple, complex_, groups

    if not tokens or tokens[0] != ("word", "library"):
        fail(f"{path} does not start with a library group")
    position = 1
    expect("(")
    name = tokens[position][1]
    position += 1
    expect(")")
    expect("{")
    library = ("library", [name]) + body()
    expect("}")
    if position != len(tokens):
        fail(f"{path}: text after the library group")
    return library


def numbers(text, path):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{path}: '{text}' is not a list of numbers")


# LIBERTY MODEL
# The one cell of a timing view, with the pins of its buses, every pin's
# attributes and its timing groups, and each table with its indices taken
# from its template where the table gives none.
def liberty_model(path, design):
    _, arguments, simple, complex_, groups = parse_liberty(path)
    templates = {}
    cells = []
    other_groups = {}
    for group in groups:
        kind, names, _, template_complex, _ = group
        if kind == "lu_table_template":
            templates[names[0]] = {entry[0]: numbers(" ".join(entry[1]), path)
                                   for entry in template_complex if entry[0].startswith("index_")}
        elif kind == "cell":
            cells.append(group)
        else:
            other_groups[f"{kind}({', '.join(names)})"] = repr(group[2:])
    if [cell[1][0] for cell in cells] != [design]:
        fail(f"{path} holds the cells {[cell[1][0] for cell in cells]}, not [{design}]")
    model = {
        "library": arguments[0],
        "attributes": {name: value for name, value in simple if name != "comment"} | other_groups
        | {f"{name}({', '.join(values)})": "" for name, values in complex_},
        "units": {name: value for name, value in simple if name.endswith("_unit")},
        "cell": {},
        "pins": {},
    }
    if model["units"].get("time_unit") != "1ps":
        fail(f"{path}: time_unit is {model['units'].get('time_unit')}, not 1ps")
    _, _, cell_simple, cell_complex, cell_groups = cells[0]
    model["cell"] = {name: value for name, value in cell_simple}
    for name, values in cell_complex:
        model["cell"][name] = ", ".join(values)

    def add_pin(group, bus):
        kind, names, pin_simple, pin_complex, pin_groups = group
        attributes = {name: value for name, value in pin_simple}
        for name, values in pin_complex:
            attributes[name] = ", ".join(values)
        arcs = {}
        for timing in pin_groups:
            if timing[0] != "timing":
                if timing[0] == "pin" and kind == "bus":
                    continue
                attributes[f"{timing[0]}({', '.join(timing[1])})"] = repr(timing[2:])
                continue
            timing_attributes = dict(timing[2])
            key = tuple(timing_attributes.get(name, "") for name in
                        ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
            count = sum(1 for other in arcs if other[:5] == key)
            tables = {}
            for table in timing[4]:
                if table[0] not in TABLE_GROUPS:
                    fail(f"{path}: pin {names[0]} has a timing group {table[0]}, which is not compared")
                indices = dict(templates.get(table[1][0], {})) if table[1] and table[1][0] != "scalar" else {}
                if table[1] and table[1][0] not in templates and table[1][0] != "scalar":
                    fail(f"{path}: pin {names[0]} names the template {table[1][0]}, which is not defined")
                values = []
                for name, items in table[3]:
                    if name.startswith("index_"):
                        indices[name] = numbers(" ".join(items), path)
                    elif name == "values":
                        values = [numbers(item, path) for item in items]
                if not values:
                    fail(f"{path}: pin {names[0]} has a {table[0]} table without values")
                tables[table[0]] = (indices, values)
            other = {name: value for name, value in timing_attributes.items()
                     if name not in ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")}
            arcs[key + (count,)] = (tables, other)
        model["pins"][names[0]] = {"kind": kind, "bus": bus, "attributes": attributes, "arcs": arcs}
        if kind == "bus":
            for member in pin_groups:
                if member[0] == "pin":
                    add_pin(member, names[0])

    for group in cell_groups:
        if group[0] in ("pin", "bus"):
            add_pin(group, None)
        elif group[0] == "pg_pin":
            model["cell"][f"pg_pin({group[1][0]})"] = repr(group[2])
        else:
            fail(f"{path}: the cell holds a group {group[0]}, which is not compared")
    return model


def arc_name(pin, key):
    related, timing_type, sense, condition, when, count = key
    text = f"{pin} {timing_type or 'combinational'}"
    if related:
        text += f" from {related}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    if count:
        text += f" #{count + 1}"
    return text


def is_time(name):
    return "transition" in name or name in ("min_period", "min_pulse_width_high", "min_pulse_width_low")


def within(base, new, relative, absolute):
    return abs(new - base) <= max(relative * abs(base), absolute)


def compare_number_text(base, new, relative, absolute):
    base_values = numbers(base, "")
    new_values = numbers(new, "")
    if len(base_values) != len(new_values):
        return False
    return all(within(old, value, relative, absolute) for old, value in zip(base_values, new_values))


def is_numeric(text):
    try:
        [float(item) for item in text.replace(",", " ").split()]
        return bool(text.strip())
    except ValueError:
        return False


def compare_attributes(report, view, owner, base, new, arguments):
    for name in sorted(set(base) | set(new)):
        if name not in new:
            report.difference(view, f"{owner}: attribute {name} only in base ({base[name]})")
        elif name not in base:
            report.difference(view, f"{owner}: attribute {name} only in new ({new[name]})")
        elif base[name] != new[name]:
            if is_numeric(base[name]) and is_numeric(new[name]):
                absolute = arguments.time_tolerance if is_time(name) else 0.0
                if compare_number_text(base[name], new[name], arguments.relative_tolerance, absolute):
                    continue
            report.difference(view, f"{owner}: {name} {base[name]} in base, {new[name]} in new")


# A table's figure at any point, linear between its points and beyond its
# ends, as a timer reads it.
def table_value(indices, values, point):
    def locate(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(axis) - 2 and x > axis[low + 1]:
            low += 1
        return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])

    first = indices.get("index_1", [0.0])
    second = indices.get("index_2")
    if second is None:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        low, high, share = locate(first, point[0])
        return row[low] + share * (row[high] - row[low])
    low, high, share = locate(first, point[0])
    left, right, part = locate(second, point[1])
    near = values[low][left] + part * (values[low][right] - values[low][left])
    far = values[high][left] + part * (values[high][right] - values[high][left])
    return near + share * (far - near)


def table_points(indices, values):
    first = indices.get("index_1", [0.0])
    second = indices.get("index_2")
    if second is None:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        return [((x, 0.0), row[i]) for i, x in enumerate(first)]
    return [((x, y), values[i][j]) for i, x in enumerate(first) for j, y in enumerate(second)]


def table_shape_ok(indices, values):
    first = indices.get("index_1", [0.0])
    second = indices.get("index_2")
    if second is None:
        return len(values) == 1 and len(values[0]) == len(first) or all(len(row) == 1 for row in values) \
            and len(values) == len(first)
    return len(values) == len(first) and all(len(row) == len(second) for row in values)


# The largest change of one table, as (difference, base, new, point), and
# how many points are beyond the tolerance. Where the tables have other
# points, each is read at the other's points too. An axis that only one
# table has is a difference of its own.
def compare_table(base, new, arguments, path):
    base_indices, base_values = base
    new_indices, new_values = new
    for indices, values in (base, new):
        if not table_shape_ok(indices, values):
            fail(f"{path}: a table's values do not fit its indices")
    moved = []
    problems = []
    for name in sorted(set(base_indices) | set(new_indices)):
        old = base_indices.get(name)
        value = new_indices.get(name)
        if old is None or value is None:
            problems.append(f"{name} only in {'base' if value is None else 'new'}")
        elif old != value:
            moved.append(f"{name} ({', '.join(f'{a:g}' for a in old)}) in base, "
                         f"({', '.join(f'{b:g}' for b in value)}) in new")
    comparisons = [(point, figure, table_value(new_indices, new_values, point))
                   for point, figure in table_points(base_indices, base_values)]
    if problems:
        return problems, moved, None, 0, 0
    if moved:
        comparisons += [(point, table_value(base_indices, base_values, point), figure)
                        for point, figure in table_points(new_indices, new_values)]
    largest = None
    beyond = 0
    for point, old, value in comparisons:
        if not within(old, value, arguments.relative_tolerance, arguments.time_tolerance):
            beyond += 1
        if largest is None or abs(value - old) > abs(largest[0]):
            largest = (value - old, old, value, point)
    return problems, moved, largest, beyond, len(comparisons)


def group_name(pin, bus, key):
    related, timing_type, sense, condition, when, _ = key
    label = f"{bus}[*]" if bus else pin
    text = f"{label} {timing_type or 'combinational'}"
    if related:
        text += f" from {related}"
    if condition:
        text += f" sdf_cond {condition}"
    return text


def compare_liberty(report, base_path, new_path, arguments):
    view = os.path.basename(base_path)
    base = liberty_model(base_path, arguments.design)
    new = liberty_model(new_path, arguments.design)
    if base["library"] != new["library"]:
        report.difference(view, f"library {base['library']} in base, {new['library']} in new")
    compare_attributes(report, view, "library", base["attributes"], new["attributes"], arguments)
    compare_attributes(report, view, f"cell {arguments.design}", base["cell"], new["cell"], arguments)
    for pin in sorted(set(base["pins"]) - set(new["pins"])):
        report.difference(view, f"pin {pin} only in base")
    for pin in sorted(set(new["pins"]) - set(base["pins"])):
        report.difference(view, f"pin {pin} only in new")

    groups = {}
    counts = Counter()
    for pin in sorted(set(base["pins"]) & set(new["pins"])):
        old, value = base["pins"][pin], new["pins"][pin]
        owner = f"{old['kind']} {pin}"
        compare_attributes(report, view, owner, old["attributes"], value["attributes"], arguments)
        for key in sorted(set(old["arcs"]) - set(value["arcs"])):
            report.difference(view, f"arc {arc_name(pin, key)} only in base")
        for key in sorted(set(value["arcs"]) - set(old["arcs"])):
            report.difference(view, f"arc {arc_name(pin, key)} only in new")
        for key in sorted(set(old["arcs"]) & set(value["arcs"])):
            name = arc_name(pin, key)
            old_tables, old_other = old["arcs"][key]
            new_tables, new_other = value["arcs"][key]
            compare_attributes(report, view, f"arc {name}", old_other, new_other, arguments)
            group = groups.setdefault(group_name(pin, old["bus"], key), [0, 0, None])
            group[0] += 1
            changed = False
            unchanged = True
            for table in sorted(set(old_tables) | set(new_tables)):
                if table not in new_tables or table not in old_tables:
                    side = "base" if table in old_tables else "new"
                    report.difference(view, f"arc {name}: table {table} only in {side}")
                    changed = True
                    continue
                problems, moved, largest, beyond, points = compare_table(old_tables[table], new_tables[table],
                                                                         arguments, new_path)
                for problem in problems:
                    report.difference(view, f"arc {name}: {table}: {problem}")
                    changed = True
                if problems:
                    continue
                if moved:
                    counts["moved"] += 1
                    unchanged = False
                if largest[0] != 0 and (group[2] is None or abs(largest[0]) > abs(group[2][0])):
                    group[2] = (largest[0], f"{pin} {table}")
                if largest[0] != 0:
                    unchanged = False
                if beyond:
                    difference, old_value, new_value, point = largest
                    report.difference(view, f"arc {name}: {table}: {beyond} of {points} points beyond tolerance, "
                                            f"largest {difference:+.2f} ps ({old_value:.2f} to {new_value:.2f} ps "
                                            f"at ({point[0]:g}, {point[1]:g}))")
                    changed = True
            if changed:
                group[1] += 1
                counts["changed"] += 1
            elif unchanged:
                counts["same"] += 1
            else:
                counts["within"] += 1

    for name, (total, changed, largest) in sorted(groups.items()):
        if largest is None:
            shown = "none"
        elif abs(largest[0]) < 0.005:
            shown = f"under 0.01 ps ({largest[1]})"
        else:
            shown = f"{largest[0]:+.2f} ps ({largest[1]})"
        report.note(view, f"{name}: {total} arcs, {changed} beyond tolerance, largest change {shown}")
    report.note(view, f"{counts['changed'] + counts['within'] + counts['same']} arcs in both: "
                      f"{counts['changed']} beyond tolerance, {counts['within']} changed within it, "
                      f"{counts['same']} the same; {counts['moved']} tables with other points, read at both "
                      f"sets of points")


# LEF TEXT
# The macro's statements, each pin's statements and shapes, and the
# obstructions. Shapes are kept as (layer, statement) in database units, so
# that they compare as multisets.
def parse_lef(path, design):
    text = re.sub(r"#.*", "", read_text(path))
    tokens = text.replace(";", " ; ").split()
    position = 0
    units = None
    macro = None

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position >= len(tokens):
            fail(f"{path}: a statement from '{' '.join(tokens[start:start + 4])}' has no ';'")
        position += 1
        return tokens[start:position - 1]

    def shapes(end_name):
        nonlocal position
        found = []
        layer = None
        while True:
            if position >= len(tokens):
                fail(f"{path}: {end_name} is not closed")
            if tokens[position] == "END":
                position += 1
                return found
            words = statement()
            keyword = words[0]
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON", "PATH", "VIA", "WIDTH"):
                if keyword != "VIA" and layer is None:
                    fail(f"{path}: {keyword} in {end_name} before any LAYER")
                scaled = []
                for word in words[1:]:
                    try:
                        scaled.append(str(round(float(word) * units)))
                    except ValueError:
                        scaled.append(word)
                found.append((layer, " ".join([keyword] + scaled)))
            elif keyword == "CLASS":
                found.append((None, " ".join(words)))
            else:
                fail(f"{path}: '{' '.join(words)}' in {end_name} is not parsed")

    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif keyword == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            position += 2
        elif keyword == "MACRO":
            if units is None:
                fail(f"{path}: no DATABASE MICRONS ahead of the macro")
            name = tokens[position + 1]
            position += 2
            entry = {"name": name, "attributes": {}, "pins": {}, "obstructions": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"attributes": {}, "shapes": []}
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            pin["shapes"].extend(shapes(f"a PORT of {pin_name}"))
                        else:
                            words = statement()
                            pin["attributes"][words[0]] = " ".join(words[1:])
                    position += 2
                    entry["pins"][pin_name] = pin
                elif tokens[position] == "OBS":
                    position += 1
                    entry["obstructions"].extend(shapes("OBS"))
                else:
                    words = statement()
                    entry["attributes"][words[0]] = " ".join(words[1:])
            position += 2
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = entry
        elif keyword == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            position += 2
        else:
            fail(f"{path}: '{' '.join(tokens[position:position + 4])}' is not parsed")
    if macro is None or macro["name"] != design:
        fail(f"{path} has no macro {design}")
    return macro


def show_shape(shape, units):
    layer, text = shape
    words = text.split()
    shown = [words[0]] + [f"{int(word) / units:g}" if re.fullmatch(r"-?\d+", word) else word for word in words[1:]]
    return f"{layer} {' '.join(shown)}" if layer else " ".join(shown)


def compare_shapes(report, view, owner, base, new, units):
    old, value = Counter(base), Counter(new)
    for shape in sorted((old - value).elements(), key=str):
        report.difference(view, f"{owner}: shape {show_shape(shape, units)} only in base")
    for shape in sorted((value - old).elements(), key=str):
        report.difference(view, f"{owner}: shape {show_shape(shape, units)} only in new")


def lef_units(path):
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", read_text(path))
    if not match:
        fail(f"{path} has no DATABASE MICRONS")
    return int(match.group(1))


def compare_lef(report, base_path, new_path, arguments):
    view = os.path.basename(base_path)
    units = lef_units(base_path)
    if lef_units(new_path) != units:
        report.difference(view, f"database units {units} in base, {lef_units(new_path)} in new")
        return
    base = parse_lef(base_path, arguments.design)
    new = parse_lef(new_path, arguments.design)
    compare_attributes(report, view, f"macro {arguments.design}", base["attributes"], new["attributes"],
                       EXACT)
    for pin in sorted(set(base["pins"]) - set(new["pins"])):
        report.difference(view, f"pin {pin} only in base")
    for pin in sorted(set(new["pins"]) - set(base["pins"])):
        report.difference(view, f"pin {pin} only in new")
    shapes = 0
    for pin in sorted(set(base["pins"]) & set(new["pins"])):
        old, value = base["pins"][pin], new["pins"][pin]
        compare_attributes(report, view, f"pin {pin}", old["attributes"], value["attributes"],
                           EXACT)
        compare_shapes(report, view, f"pin {pin}", old["shapes"], value["shapes"], units)
        shapes += len(old["shapes"])
    compare_shapes(report, view, "obstruction", base["obstructions"], new["obstructions"], units)
    layers = sorted({layer for layer, _ in base["obstructions"] if layer})
    report.note(view, f"size {base['attributes'].get('SIZE')} in base, {new['attributes'].get('SIZE')} in new; "
                      f"{len(base['pins'])} pins in base, {len(new['pins'])} in new, {shapes} pin shapes in base; "
                      f"obstructions on {','.join(layers) or 'no layer'} in base")


# NETLIST PORTS
def netlist_ports(path, design):
    text = read_text(path)
    header = re.search(rf"^\s*module\s+{re.escape(design)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{path} has no module {design}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    ports = []
    for name in names:
        declaration = re.search(rf"^\s*(input|output|inout)\s*(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*{re.escape(name)}\s*;",
                                body, re.M)
        if not declaration:
            fail(f"{path} does not declare port {name}")
        width = re.sub(r"\s", "", declaration.group(2) or "")
        ports.append((name, declaration.group(1), width))
    return ports


def compare_netlist(report, base_path, new_path, arguments):
    view = os.path.basename(base_path)
    base = netlist_ports(base_path, arguments.design)
    new = netlist_ports(new_path, arguments.design)
    old = {name: (direction, width) for name, direction, width in base}
    value = {name: (direction, width) for name, direction, width in new}
    for name in [name for name, _, _ in base if name not in value]:
        report.difference(view, f"port {name} only in base")
    for name in [name for name, _, _ in new if name not in old]:
        report.difference(view, f"port {name} only in new")
    for name in [name for name, _, _ in base if name in value and old[name] != value[name]]:
        report.difference(view, f"port {name}: {' '.join(old[name]).strip()} in base, "
                                f"{' '.join(value[name]).strip()} in new")
    common = [name for name, _, _ in base if name in value]
    if common != [name for name, _, _ in new if name in old]:
        report.difference(view, "the ports stand in another order")
    report.note(view, f"{len(base)} port declarations in base, {len(new)} in new")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--relative-tolerance", type=float, default=0.01)
    parser.add_argument("--time-tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("base")
    parser.add_argument("new")
    arguments = parser.parse_args()
    design = arguments.design
    for folder in (arguments.base, arguments.new):
        if not os.path.isdir(folder):
            fail(f"{folder} is not a folder")
    print(f"views compare: base {os.path.abspath(arguments.base)}, new {os.path.abspath(arguments.new)}; "
          f"a timing entry differs beyond the larger of {arguments.relative_tolerance:.0%} and "
          f"{arguments.time_tolerance:g} ps, another number beyond {arguments.relative_tolerance:.0%}")
    report = Report()

    def path(folder, name):
        return os.path.join(folder, name)

    # The structured views must stand in both folders, or nothing is compared.
    libraries = {}
    for folder in (arguments.base, arguments.new):
        for name in (f"{design}.lef", f"{design}.v"):
            if not os.path.isfile(path(folder, name)):
                fail(f"{path(folder, name)} is missing")
        libraries[folder] = sorted(name for name in os.listdir(folder)
                                   if name.startswith(design) and name.endswith(".lib"))
        if not libraries[folder]:
            fail(f"{folder} holds no timing view of {design}")

    compare_lef(report, path(arguments.base, f"{design}.lef"), path(arguments.new, f"{design}.lef"), arguments)
    compare_netlist(report, path(arguments.base, f"{design}.v"), path(arguments.new, f"{design}.v"), arguments)
    for name in sorted(set(libraries[arguments.base]) | set(libraries[arguments.new])):
        if name not in libraries[arguments.new]:
            report.difference(name, "only in base")
        elif name not in libraries[arguments.base]:
            report.difference(name, "only in new")
        else:
            compare_liberty(report, path(arguments.base, name), path(arguments.new, name), arguments)

    for suffix in WHOLE_FILES:
        name = design + suffix
        present = [os.path.isfile(path(folder, name)) for folder in (arguments.base, arguments.new)]
        if present == [False, False]:
            report.note(name, "in neither folder")
        elif not all(present):
            report.difference(name, f"only in {'base' if present[0] else 'new'}")
        elif file_hash(path(arguments.base, name)) != file_hash(path(arguments.new, name)):
            report.difference(name, "content differs (compared by checksum only)")
        else:
            report.note(name, "same content")

    total = sum(report.differences.values())
    if total == 0:
        print("VIEWS SAME: no difference")
        sys.exit(0)
    counts = ", ".join(f"{view} {count}" for view, count in sorted(report.differences.items()))
    print(f"VIEWS DIFFER: {total} differences ({counts})")
    sys.exit(1)


main()
