#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


class SelftestError(Exception):
    pass


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise SelftestError(f"{path}: {error}")


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SelftestError(f"no {name} section")
    return match


def replace_section(text, name, body):
    match = section(text, name)
    return text[:match.start(1)] + body + text[match.end(1):]


def escape(name):
    return re.escape(name)


# FLOORPLAN DAMAGE
# One fault of each kind that the check judges: a macro turned over, a cell
# inside a halo, a tap A port on the east edge, a scan input cut off its
# chain, a start utilization off target in the floorplan log, and the design
# renamed to another level's top.
def damage_floorplan(def_text, log_text):
    components = section(def_text, "COMPONENTS").group(1)
    expected = []

    # The tap A FIFO nearest the west edge has only the edge behind it.
    fifos = list(re.finditer(r"^ *- (\S*u_tapa_fifo\S*) (fakeregfile_64x64) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                             components, re.M))
    if not fifos:
        raise SelftestError("no tap A FIFO macro in COMPONENTS")
    macro = min(fifos, key=lambda match: int(match.group(4)))
    name, orientation = macro.group(1), macro.group(6)
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[orientation]
    components = components.replace(macro.group(0), macro.group(0).replace(f") {orientation} ;", f") {turned} ;"))
    expected.append(rf"MISS {escape(name)} \(\w+\) turns its pins \w+, away from the middle")

    table = re.search(r"^ *- \S+ fakeram7_128x64 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+ ;$", components, re.M)
    cell = re.search(r"^ *- (\S+) ((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_\w+) (?:\+ SOURCE \w+ )?\+ PLACED "
                     r"\( (-?\d+) (-?\d+) \) (\S+) ;$", components, re.M)
    if not table or not cell:
        raise SelftestError("no flow-table macro or placed logic cell in COMPONENTS")
    beside = f"( {int(table.group(1)) - 500} {int(table.group(2)) + 1080} )"
    components = components.replace(cell.group(0), cell.group(0).replace(f"( {cell.group(3)} {cell.group(4)} )", beside))
    expected.append(rf"MISS {escape(cell.group(1))} \(\S+\) lies within the halo of ")
    def_text = replace_section(def_text, "COMPONENTS", components)

    pins = section(def_text, "PINS").group(1)
    west = re.search(r"(^ *- tapa_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", pins, re.M | re.S)
    east = re.search(r"^ *- tapb_valid .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pins, re.M | re.S)
    if not west or not east:
        raise SelftestError("no placed tapa_valid and tapb_valid in PINS")
    pins = pins.replace(west.group(0), west.group(1) + f"{east.group(1)} {east.group(2)}" + west.group(4)
                        + east.group(3))
    expected.append(r"MISS port tapa_valid is on the east edge, not west")
    def_text = replace_section(def_text, "PINS", pins)

    nets = section(def_text, "NETS").group(1)
    scan = re.search(r"^ *- (scan_in\[3\]) (.*?);\n", nets, re.M | re.S)
    if not scan:
        raise SelftestError("no net scan_in[3] in NETS")
    connections, plus, rest = scan.group(2).partition("+")
    connections = re.sub(r"\( (?!PIN )\S+ \S+ \)", "", connections)
    nets = nets.replace(scan.group(0), f"- {scan.group(1)} {connections}{plus}{rest};\n")
    expected.append(r"MISS scan chain 3 branches into 0 chain loads")
    expected.append(r"MISS \d+ of \d+ scan flops are on no chain")

    # A routed DEF also gets a signal wire on M8.
    routed = re.search(r"^ *\+ ROUTED M\d \( (-?\d+) (-?\d+) .*\n", nets, re.M)
    if routed:
        x, y = int(routed.group(1)), int(routed.group(2))
        nets = nets.replace(routed.group(0), routed.group(0) + f"      NEW M8 ( {x} {y} ) ( {x + 2000} * )\n", 1)
        expected.append(r"MISS a signal wire above M7")
    def_text = replace_section(def_text, "NETS", nets)

    design = re.search(r"^DESIGN (\S+) ;$", def_text, re.M)
    if not design:
        raise SelftestError("no DESIGN statement")
    levels_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "levels")
    macro_counts = {}
    for name in sorted(os.listdir(levels_dir)):
        if name.endswith(".mk"):
            count = re.search(r"^LEVEL_MACROS\s*\??=\s*(\d+)\s*$", read(os.path.join(levels_dir, name)), re.M)
            if count:
                macro_counts[name[:-3]] = count.group(1)
    own = macro_counts.get(design.group(1))
    others = [level for level, count in macro_counts.items() if count != own]
    if own is None or not others:
        raise SelftestError(f"no level beside {design.group(1)} with another macro count in {levels_dir}")
    def_text = def_text.replace(design.group(0), f"DESIGN {others[0]} ;", 1)
    expected.append(rf"MISS the layout's design is {escape(others[0])}, the top of level \S+ is {escape(design.group(1))}")

    figures = re.search(r"floorplan: (\d+) cells, ([\d.]+) um2", log_text)
    if not figures:
        raise SelftestError("no cell figure in the floorplan log")
    log_text = log_text.replace(figures.group(0), f"floorplan: {figures.group(1)} cells, "
                                f"{float(figures.group(2)) + 5000.0:.1f} um2")
    expected.append(r"MISS utilization at the start [\d.]+% is not 62% \+/- 2")
    return def_text, log_text, expected


# ROW DAMAGE
# Where the layout's level names a row of macros along the north edge, a copy
# that keeps the design's name gets one fault of each kind in that row: the
# second and third macros from the west moved down into the band, a macro of
# no tap put in the place of the second, the west end moved to the west edge,
# the east end moved to 1 um from its neighbour, the two macros beside the
# middle moved 1 um across it, the narrowest of the other gaps halved, and the
# easternmost of the lowest macros moved onto the south edge. Pin edges follow
# the flow's rule that every macro has its pins on its left edge in R0 (N).
PINS_EAST = {"FN", "S"}


def macro_width(master, units):
    lef_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                            master + ".lef")
    size = re.search(r"^\s*SIZE ([\d.]+) BY [\d.]+ ;", read(lef_file), re.M)
    if not size:
        raise SelftestError(f"no SIZE in {lef_file}")
    return round(float(size.group(1)) * units)


def damage_row(def_text):
    design = re.search(r"^DESIGN (\S+) ;$", def_text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", def_text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", def_text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) ", def_text, re.M)
    if not design or not units or not die or not rows:
        raise SelftestError("no DESIGN, UNITS, DIEAREA or ROW statements")
    level_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "levels", design.group(1) + ".mk")
    master = re.search(r"^LEVEL_ROW_MASTER\s*\??=\s*(\S+)\s*$", read(level_file), re.M)
    if not master:
        return None, f"level {design.group(1)} names no macro row"
    master = master.group(1)
    micron = int(units.group(1))
    width = macro_width(master, micron)
    core_west = min(int(x) for x, y, step in rows)
    core_south = min(int(y) for x, y, step in rows)
    site = int(rows[0][2])
    middle = (int(die.group(1)) + int(die.group(3))) // 2

    components = section(def_text, "COMPONENTS").group(1)
    pattern = r"^ *- (\S+) ({}) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$"
    macros = {match.group(1): match for match in re.finditer(pattern.format(r"fake\w+"), components, re.M)}
    row_top = max((int(match.group(4)) for match in macros.values() if match.group(2) == master), default=None)
    row = sorted((match for match in macros.values() if match.group(2) == master and int(match.group(4)) == row_top),
                 key=lambda match: int(match.group(3)))
    band = [match for match in macros.values() if match.group(2) != master]
    if len(row) < 6 or not band:
        raise SelftestError(f"fewer than six {master} macros at the top, or no other macro")
    x = {match.group(1): int(match.group(3)) for match in row}
    y = {match.group(1): int(match.group(4)) for match in row}
    names = [match.group(1) for match in row]
    orientation = {match.group(1): match.group(5) for match in row}
    lowest = min(int(match.group(4)) for match in band)
    expected = []

    down = names[1]
    y[down] = y[names[2]] = lowest
    expected.append(rf"MISS {escape(down)} \(\w+\) has its top [\d.]+ um below the north edge, not within a track")
    expected.append(rf"MISS the row along the north edge holds \d+ {escape(master)} macros, \d+ expected")
    expected.append(rf"MISS {escape(down)} \({escape(master)}\) reaches [\d.]+ um above the row's lowest edge")
    extra = f"    - row_extra {master} + FIXED ( {x[down]} {row_top} ) {orientation[down]} ;\n"
    total = sum(1 for match in macros.values() if match.group(2) == master) + 1
    expected.append(rf"MISS the layout holds {total} {escape(master)} macros, the row of level \S+ takes")
    expected.append(r"MISS row_extra in the row belongs to neither tap's engine")

    x[names[0]] = core_west
    expected.append(rf"MISS {escape(names[0])} ends the row 0\.000 um from the west edge, under the")

    east = next((index for index, name in enumerate(names) if x[name] >= middle), 0)
    if not 4 <= east <= len(names) - 3:
        raise SelftestError("no row macros on both sides of the middle apart from the row's ends")
    west_name, east_name = names[east - 1], names[east]
    x[west_name] = middle + micron - width
    x[east_name] = middle - micron
    expected.append(rf"MISS {escape(west_name)} of tap \w reaches east of the centre line")
    expected.append(rf"MISS {escape(east_name)} of tap \w reaches west of the centre line")
    expected.append(rf"MISS {escape(west_name)} overlaps {escape(east_name)} by 2\.000 um in the row")
    expected.append(r"MISS the centre gap between the row's halves is -[\d.]+ um, under the")

    left, right = names[-2], names[-1]
    x[right] = x[left] + width + micron
    if orientation[left] in PINS_EAST or orientation[right] not in PINS_EAST:
        expected.append(rf"MISS {escape(left)} and {escape(right)} stand 1\.000 um apart at a pin edge")
    else:
        expected.append(rf"MISS {escape(left)} has 1\.000 um to the back of {escape(right)}")

    moved = {0, 1, 2, east - 1, east, len(names) - 1}
    pairs = [index for index in range(len(names) - 1) if not moved & {index, index + 1}]
    if not pairs:
        raise SelftestError("no gap in the row away from the moved macros")
    index = min(pairs, key=lambda index: x[names[index + 1]] - x[names[index]])
    left, right = names[index], names[index + 1]
    gap = x[right] - x[left] - width
    x[right] -= gap // 2 // site * site + site
    if orientation[left] in PINS_EAST or orientation[right] not in PINS_EAST:
        expected.append(rf"MISS {escape(left)} and {escape(right)} stand [\d.]+ um apart at a pin edge")
    else:
        expected.append(rf"MISS {escape(left)} has [\d.]+ um to the back of {escape(right)}")

    for name, match in zip(names, row):
        components = components.replace(match.group(0), match.group(0).replace(
            f"( {match.group(3)} {match.group(4)} )", f"( {x[name]} {y[name]} )"))
    strip = max((match for match in band if int(match.group(4)) == lowest), key=lambda match: int(match.group(3)))
    components = components.replace(strip.group(0), strip.group(0).replace(
        f"( {strip.group(3)} {strip.group(4)} )", f"( {strip.group(3)} {core_south} )"))
    expected.append(rf"MISS {escape(strip.group(1))} \({escape(strip.group(2))}\) stands 0\.000 um above the south "
                    r"edge, under the")
    def_text = replace_section(def_text, "COMPONENTS", components + extra)
    count = re.search(r"^COMPONENTS (\d+) ;$", def_text, re.M)
    def_text = def_text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)
    return (def_text, expected), None


# HOLD DAMAGE
# Every cell that synthesis named _<n>_ takes a name of the hold repair's
# form, hold<n>, in COMPONENTS and wherever a net lists it. Timing stays as it was, and far
# more than 6% of the area counts as hold buffers.
def damage_hold(def_text):
    components = section(def_text, "COMPONENTS").group(1)
    taken = set(re.findall(r"^ *- (\S+) ", components, re.M))
    renamed = {}
    for name in re.findall(r"^ *- (_(\d+)_) ", components, re.M):
        new = f"hold9999{name[1]}"
        if new in taken:
            raise SelftestError(f"{new} is already a cell")
        renamed[name[0]] = new
    if not renamed:
        raise SelftestError("no cell named _<n>_ in COMPONENTS")

    def rename(match):
        return match.group(1) + renamed.get(match.group(2), match.group(2)) + match.group(3)

    components = re.sub(r"^( *- )(\S+)( )", rename, components, flags=re.M)
    def_text = replace_section(def_text, "COMPONENTS", components)
    for name in ("SPECIALNETS", "NETS"):
        connections = re.sub(r"(\( )(\S+)( \S+ \))", rename, section(def_text, name).group(1))
        def_text = replace_section(def_text, name, connections)
    return def_text, [r"HOLD BUFFERS FAIL: [\d.]+% of standard-cell area"]


# CLOCK DAMAGE
# One SRAM clock pin is cut off its net.
def damage_clock(def_text):
    nets = section(def_text, "NETS").group(1)
    pin = re.search(r"\( (\S*u_engine_a\S*u_macro) clk \)", nets)
    if not pin:
        raise SelftestError("no engine A SRAM clock pin in NETS")
    nets = nets.replace(pin.group(0), "", 1)
    expected = [rf"MISS {escape(pin.group(1).replace(chr(92), ''))}/clk is reached by no clock"]
    return replace_section(def_text, "NETS", nets), expected


# CLOCK LEVEL DAMAGE
# The clock pin of an engine A register clock gate moves from its net onto
# the net just below the core clock mux, so that gate hangs at the level
# right after the port's buffers and the mux, above every other gate.
def damage_clock_levels(def_text):
    components = section(def_text, "COMPONENTS").group(1)
    masters = dict(re.findall(r"^ *- (\S+) (\S+) ", components, re.M))
    nets = section(def_text, "NETS").group(1)
    entries = {match.group(1): match for match in re.finditer(r"^ *- (\S+)((?:\s+\( \S+ \S+ \))*)", nets, re.M)}
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", match.group(2)) for name, match in entries.items()}
    net_of = {pin: name for name, connections in pins.items() for pin in connections}

    net = next((name for name, connections in pins.items() if ("PIN", "core_clk") in connections), None)
    level = 0
    driver = "PIN"
    while net is not None:
        cells = sorted({instance for instance, pin in pins[net] if instance != driver})
        if len(cells) != 1 or (cells[0], "Y") not in net_of:
            raise SelftestError(f"net {net} of the core clock ahead of its mux has loads {cells}, not one cell with Y")
        driver = cells[0]
        net = net_of[(driver, "Y")]
        level += 1
        if not re.match(r"(BUF|INV|HB)", masters.get(driver, "")):
            break
    if net is None:
        raise SelftestError("no net with PIN core_clk")

    gate = re.search(r"^ *- ((?:(?!u_sram)\S)*u_engine_a(?:(?!u_sram)\S)*) ICG\w+ ", components, re.M)
    if not gate or (gate.group(1), "CLK") not in net_of:
        raise SelftestError("no engine A register clock gate with its CLK on a net")
    name = gate.group(1)
    old_net = entries[net_of[(name, "CLK")]]
    root_net = entries[net]
    cut = old_net.group(0).replace(f" ( {name} CLK )", "", 1)
    added = root_net.group(0) + f" ( {name} CLK )"
    spans = sorted([(old_net.start(), old_net.end(), cut), (root_net.start(), root_net.end(), added)])
    for start, end, text in reversed(spans):
        nets = nets[:start] + text + nets[end:]
    expected = [rf"MISS core_clk register clock gates hang at \d+ levels \((?:\d+: \d+, )*{level}: 1[,)]"]
    return replace_section(def_text, "NETS", nets), expected


# SPARE DAMAGE
# The clock pin of the first spare flop leaves its tie net for the clock net
# of the first other flop, so the spare is clocked, and the clock check's
# trace counts a sink that the timer leaves out. None where the layout has
# no spare flop.
def damage_spare(def_text, check):
    nets = section(def_text, "NETS").group(1)
    spare = re.search(r"\( (spare_\S+) CLK \)", nets)
    flop = re.search(r"\( ((?!spare_)\S+) CLK \)", nets)
    if not spare:
        return None
    if not flop:
        raise SelftestError("no flop clock pin in NETS")
    nets = nets.replace(spare.group(0), "", 1).replace(flop.group(0), f"{flop.group(0)} {spare.group(0)}", 1)
    name = escape(spare.group(1))
    if check == "floorplan":
        expected = [rf"MISS spare {name} \(\S+\) is clocked: CLK is on net "]
    elif check == "clock":
        expected = [rf"MISS spare {name}/CLK is clocked by \w+",
                    r"MISS \w+: the trace from its port reaches \d+ sinks, the timer clocks \d+"]
    else:
        expected = [rf"MISS spare {name} input CLK is not on a tie cell", rf"MISS spare {name} {name}/CLK is clocked",
                    r"HOLD BUFFERS FAIL: \d+ faults of spare cells"]
    return replace_section(def_text, "NETS", nets), expected


def run(command, environment, expected, label):
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    missing = [pattern for pattern in expected if not any(re.search(pattern, line) for line in lines)]
    print(f"layout_selftest: {label}: status {result.returncode}, 1 expected")
    for pattern in expected:
        print(f"layout_selftest: {label}: {'seen' if pattern not in missing else 'NOT SEEN'}: {pattern}")
    if result.returncode != 1 or missing:
        print("\n".join(lines[-20:]))
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="runs a layout check on a damaged copy of its inputs")
    parser.add_argument("check", choices=["floorplan", "hold", "clock"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--floorplan-log")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="command that runs the check's script")
    arguments = parser.parse_args()

    environment = dict(os.environ)
    row_case = None
    spare_case = None
    levels_case = None
    try:
        def_text = read(arguments.def_file)
        if os.path.isdir(arguments.work):
            shutil.rmtree(arguments.work)
        os.makedirs(arguments.work)
        damaged_def = os.path.join(arguments.work, "damaged.def")
        if arguments.check == "clock":
            levels_def = os.path.join(arguments.work, "damaged_levels.def")
            levels_text, levels_expected = damage_clock_levels(def_text)
            write(levels_def, levels_text)
            levels_case = (dict(os.environ, CHECK_DEF=levels_def, CHECK_CLOCK_GATES_ONE_LEVEL="1"), levels_expected)
        spare_damage = damage_spare(def_text, arguments.check)
        if spare_damage:
            spare_def = os.path.join(arguments.work, "damaged_spare.def")
            write(spare_def, spare_damage[0])
            spare_case = (dict(os.environ, CHECK_DEF=spare_def), spare_damage[1])
        else:
            print(f"layout_selftest: {arguments.check} spare: the layout has no spare flop, no spare damage")
        if arguments.check == "floorplan":
            if not arguments.floorplan_log:
                raise SelftestError("--floorplan-log is needed")
            row_damage, row_skipped = damage_row(def_text)
            def_text, log_text, expected = damage_floorplan(def_text, read(arguments.floorplan_log))
            damaged_log = os.path.join(arguments.work, "floorplan.log")
            write(damaged_log, log_text)
            environment["CHECK_FLOORPLAN_LOG"] = damaged_log
            if row_damage:
                row_def = os.path.join(arguments.work, "damaged_row.def")
                write(row_def, row_damage[0])
                row_environment = dict(os.environ, CHECK_DEF=row_def, CHECK_FLOORPLAN_LOG=arguments.floorplan_log)
                row_case = (row_environment, row_damage[1])
            else:
                print(f"layout_selftest: floorplan row: {row_skipped}, no row damage")
        elif arguments.check == "hold":
            def_text, expected = damage_hold(def_text)
        else:
            def_text, expected = damage_clock(def_text)
        write(damaged_def, def_text)
        environment["CHECK_DEF"] = damaged_def
        if arguments.check in ("hold", "clock"):
            if not arguments.spef:
                raise SelftestError("--spef is needed")
            damaged_spef = os.path.join(arguments.work, "damaged.spef")
            shutil.copyfile(arguments.spef, damaged_spef)
            environment["CHECK_SPEF"] = damaged_spef
            for case in (spare_case, levels_case):
                if case:
                    case[0]["CHECK_SPEF"] = damaged_spef
        elif spare_case:
            spare_case[0]["CHECK_FLOORPLAN_LOG"] = arguments.floorplan_log
    except (SelftestError, OSError, KeyError) as error:
        print(f"LAYOUT SELFTEST ERROR: {arguments.check}: {error}")
        return 2

    passed = run(shlex.split(arguments.run), environment, expected, arguments.check)
    if row_case:
        passed = run(shlex.split(arguments.run), row_case[0], row_case[1], "floorplan row") and passed
    if levels_case:
        passed = run(shlex.split(arguments.run), levels_case[0], levels_case[1], "clock levels") and passed
    if spare_case:
        passed = run(shlex.split(arguments.run), spare_case[0], spare_case[1], f"{arguments.check} spare") and passed
    if passed:
        print(f"LAYOUT SELFTEST PASS: {arguments.check} fails on its damaged input as expected")
        return 0
    print(f"LAYOUT SELFTEST FAIL: {arguments.check} did not fail as expected on its damaged input")
    return 1


if __name__ == "__main__":
    sys.exit(main())
