import argparse
import json
import re
import sys

MACROS = ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# Ports whose arcs the read-back prints, one or two a clock and direction.
SHOWN_PORTS = ["evt_tready", "evt_tvalid", "evt_tdata[0]", "tapa_valid", "tapa_ready",
               "tapb_valid", "tapb_ready", "ring_in_frame", "ring_out_frame", "scan_in[0]", "scan_out[0]"]


def fail(message):
    print(f"VIEWS ERROR: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")


# NETLIST PORTS
def netlist_ports(path, design):
    text = read_text(path)
    header = re.search(rf"module\s+{design}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} has no module {design}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    ports = []
    for name in names:
        declaration = re.search(rf"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*{re.escape(name)}\s*;", body, re.M)
        if not declaration:
            fail(f"{path} does not declare port {name}")
        width = None
        if declaration.group(2):
            width = (int(declaration.group(3)), int(declaration.group(4)))
        ports.append((name, declaration.group(1), width))
    return ports


# TIMING REPORTS
# A report file holds one JSON object for each report_checks call.
def read_checks(path):
    text = read_text(path)
    decoder = json.JSONDecoder()
    position = 0
    checks = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return checks
        try:
            report, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            fail(f"{path} holds a report that cannot be parsed: {error}")
        checks.extend(report["checks"])


# The figure of a port path in ps, counted from the clock edge at the clock
# port and without clock uncertainty, which belongs to the parent:
#   setup  data delay from the port, plus the register's setup, less the
#          capture clock's latency
#   hold   capture clock's latency plus the register's hold, less the data
#          delay (this timer's report gives the hold margin negated)
#   clock to output, late and early  arrival at the port
def port_figures(checks, path):
    figures = {}
    for check in checks:
        if check["type"] == "check":
            port = check["startpoint"]
            data = check["data_arrival_time"] - check["source_path"][0]["arrival"]
            capture = check["target_clock_path"]
            latency = capture[-1]["arrival"] - capture[0]["arrival"]
            if check["path_type"] == "max":
                kind, value = "setup", data + check["margin"] - latency - check["crpr"]
            else:
                kind, value = "hold", latency - check["margin"] - data - check["crpr"]
            clock = check["target_clock"]
        elif check["type"] == "output_delay":
            port = check["endpoint"]
            launch = check["source_clock_path"]
            if not launch:
                fail(f"{path}: the path to {port} has no launching clock")
            kind = "late output" if check["path_type"] == "max" else "early output"
            value = check["data_arrival_time"] - launch[0]["arrival"]
            clock = check["source_clock"]
        else:
            continue
        if port.startswith("u_block/"):
            port = port[len("u_block/"):]
        figures[(port, kind)] = (value * 1e12, clock)
    return figures


# GDS
def check_gds(arguments):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} cannot be read: {error}")
    failures = []
    design = arguments.design
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views: gds top cells {' '.join(tops)}")
    if tops != [design]:
        failures.append(f"top cells are {tops}, not [{design}]")
    top = layout.cell(design)
    if top is None:
        fail(f"{arguments.gds} has no cell {design}")

    lef = read_text(arguments.lef)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size:
        fail(f"{arguments.lef} has no SIZE")
    box = top.dbbox()
    print(f"views: gds outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"LEF size {size.group(1)} by {size.group(2)} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - float(size.group(1))) > 1e-3 \
            or abs(box.height() - float(size.group(2))) > 1e-3:
        failures.append("the GDS outline differs from the LEF size")

    empty = []
    drawn = 0
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            empty.append(child.name)
        else:
            drawn += 1
    print(f"views: gds {drawn} child cells drawn, empty: {' '.join(sorted(empty)) or 'none'}")
    if sorted(empty) != sorted(MACROS):
        failures.append(f"the empty cells are {sorted(empty)}, not the four macros")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in MACROS:
            placed[name] = placed.get(name, 0) + instance.size()
    netlist = read_text(arguments.netlist)
    expected = {macro: len(re.findall(rf"^\s*{macro}\s", netlist, re.M)) for macro in MACROS}
    print("views: gds macro instances " + ", ".join(f"{macro} {placed.get(macro, 0)}" for macro in MACROS)
          + "; netlist " + ", ".join(f"{macro} {expected[macro]}" for macro in MACROS))
    if placed != expected:
        failures.append("the macro instances differ from the netlist")
    finish("gds", failures)


# PARENT
# A parent that holds the block as one instance, timed on the view alone. It
# takes the clocks, loads and cell derates of the standalone SDC, and each
# port a zero delay on the clock of the block's own path. Its clocks are
# propagated, so that the view's clock tree paths count, as after the
# parent's tree. With ideal clocks the block's outputs would arrive earlier
# by its insertion delay.
def write_parent(arguments):
    design = arguments.design
    ports = netlist_ports(arguments.netlist, design)
    with open(arguments.verilog, "w") as output:
        output.write(f"module {design}_parent ({', '.join(name for name, _, _ in ports)});\n")
        for name, direction, width in ports:
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            output.write(f"  {direction} {bits}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
        output.write(f"\n  {design} u_block (\n    {connections});\nendmodule\n")

    sdc = read_text(arguments.sdc)
    clocks = re.findall(r"^create_clock\s.*$", sdc, re.M)
    derates = [line for line in re.findall(r"^set_timing_derate\s.*$", sdc, re.M) if "[" not in line]
    loads = re.findall(r"^set_load\s.*$", sdc, re.M)
    if not clocks or not derates or not loads:
        fail(f"{arguments.sdc} lacks clocks, cell derates or loads")

    block = port_figures(read_checks(arguments.block), arguments.block)
    port_clocks = {}
    for (port, kind), (_, clock) in sorted(block.items()):
        port_clocks.setdefault(port, clock)
    inputs = {name for name, direction, _ in ports if direction == "input"}
    with open(arguments.parent_sdc, "w") as output:
        output.write("\n".join(clocks + derates + loads) + "\n")
        output.write("set_propagated_clock [all_clocks]\n")
        for port, clock in sorted(port_clocks.items()):
            command = "set_input_delay" if base_name(port) in inputs else "set_output_delay"
            output.write(f"{command} 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]\n")
    print(f"views: parent of {len(ports)} port declarations, {len(port_clocks)} bit ports on a clock")


def base_name(port):
    return port.split("[")[0]


# Bit ports by bus, for the log: evt_tdata[*] (128 bits).
def bus_names(ports):
    buses = {}
    for port in ports:
        buses.setdefault(base_name(port), []).append(port)
    return " ".join(bits[0] if len(bits) == 1 and "[" not in bits[0] else f"{bus}[*] ({len(bits)} bits)"
                    for bus, bits in sorted(buses.items()))


# COMPARISON
def compare(arguments):
    block = port_figures(read_checks(arguments.block), arguments.block)
    view = port_figures(read_checks(arguments.parent), arguments.parent)
    if not block:
        fail(f"{arguments.block} has no port path")
    label = f"{arguments.mode} {arguments.corner}"
    failures = []
    worst = {}
    for key, (figure, clock) in sorted(block.items()):
        port, kind = key
        if key not in view:
            failures.append(f"{kind} of {port} is missing from the view")
            continue
        difference = view[key][0] - figure
        if abs(difference) > abs(worst.get(kind, (0.0, None))[0]):
            worst[kind] = (difference, port)
        if abs(difference) > arguments.tolerance:
            failures.append(f"{kind} of {port}: view {view[key][0]:.1f} ps, block {figure:.1f} ps")
        if port in SHOWN_PORTS:
            print(f"views: {label} {kind:12s} {port:16s} {clock:9s} block {figure:8.1f} ps  "
                  f"view {view[key][0]:8.1f} ps  difference {difference:+6.1f} ps")
    for key in sorted(set(view) - set(block)):
        failures.append(f"{key[1]} of {key[0]} is in the view, not in the block's timing")
    # A path delay exception bounds a path from an input or to an output, and
    # the port is the end whose name has no pin of an instance.
    excepted = set()
    for check in read_checks(arguments.block):
        if check["type"] == "path_delay":
            excepted.add(check["startpoint"] if "/" not in check["startpoint"] else check["endpoint"])
    excepted = sorted(excepted - {port for port, _ in block})
    print(f"views: {label} not compared, with a path delay exception only: {bus_names(excepted) or 'none'}")
    # The view's binding figure of each kind: the largest setup, hold and late
    # output figure, and the smallest early output figure.
    for kind in ["setup", "hold", "late output", "early output"]:
        count = sum(1 for _, other in block if other == kind)
        difference, port = worst.get(kind, (0.0, "-"))
        figures = [(value[0], key[0]) for key, value in view.items() if key[1] == kind]
        binding = "-"
        if figures:
            value, name = min(figures) if kind == "early output" else max(figures)
            binding = f"{value:.1f} ps ({name})"
        print(f"views: {label} {kind:12s} {count:4d} ports, view at worst {binding}, largest difference "
              f"{difference:+6.1f} ps ({port}), tolerance {arguments.tolerance:.1f} ps")
    finish(f"liberty {label}", failures)


# STANDALONE SDC TEXT
def check_sdc_text(arguments):
    text = read_text(arguments.sdc)
    failures = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\s;\[])source\s", code):
            failures.append(f"line {number} sources a file")
        if re.search(r"(^|[\s{\"'])/(opt|usr|var|work|home|tmp|root)/", line):
            failures.append(f"line {number} names a path on this machine")
    if not re.search(r"^create_clock\s", text, re.M):
        failures.append("no clock is created")
    finish(f"sdc text {arguments.sdc}", failures)


def finish(name, failures):
    for failure in failures[:20]:
        print(f"views: {name}: {failure}")
    if len(failures) > 20:
        print(f"views: {name}: {len(failures) - 20} more")
    if failures:
        print(f"VIEWS FAIL: {name}")
        sys.exit(1)
    print(f"VIEWS PASS: {name}")


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("gds")
step.add_argument("gds")
step.add_argument("lef")
step.add_argument("netlist")
step.set_defaults(run=check_gds)
step = steps.add_parser("parent")
step.add_argument("netlist")
step.add_argument("block")
step.add_argument("sdc")
step.add_argument("verilog")
step.add_argument("parent_sdc")
step.set_defaults(run=write_parent)
step = steps.add_parser("compare")
step.add_argument("corner")
step.add_argument("block")
step.add_argument("parent")
step.add_argument("--mode", required=True)
step.add_argument("--tolerance", type=float, required=True)
step.set_defaults(run=compare)
step = steps.add_parser("sdc")
step.add_argument("sdc")
step.set_defaults(run=check_sdc_text)
arguments = parser.parse_args()
arguments.run(arguments)
