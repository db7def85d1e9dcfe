#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

LIMIT_PCT = 28.0
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<suffix>[A-Z]+)$")


class CheckError(Exception):
    pass


# LEF SIZES AND CLASSES
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise CheckError(f"{path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"{path}: {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


# PIN DIRECTIONS
# Signal pins of each cell as INPUT or OUTPUT, for the spare cells' nets.
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise CheckError(f"{path}: pin {pin.group(1)} of {match.group(1)} has no DIRECTION")
                directions[pin.group(1)] = direction.group(1)
            pins[match.group(1)] = directions
    return pins


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    return [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


# INSTANCES
# A DEF gives each component on a line that starts with '-' inside
# COMPONENTS; the flow writes name and master first.
def read_def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}: unreadable component line: {line.strip()}")
                masters.append((words[1], words[2]))
    if declared is None or inside:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if declared != len(masters):
        raise CheckError(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


# SPARE CELLS
# Spare cells (spare_*) are counted apart. Each must have every input on a
# net that a tie cell alone drives, its clock included, and no load on its
# outputs but other spares on a spare tie cell. The connections of a net
# stand ahead of its first '+' in NETS.
def read_spare_nets(path, spares):
    nets = {}
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head, _, tail = text.partition(" + ")
            words = head.split()
            if not words or words[0] != "-":
                raise CheckError(f"{path}: unreadable net statement: {text.strip()[:80]}")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if any(name in spares for name, _ in connections):
                nets[words[1]] = (connections, "USE CLOCK" in (tail if tail else ""))
    raise CheckError(f"{path}: no complete NETS section")


def spare_faults(path, components, pins):
    spares = {name: master for name, master in components if name.startswith("spare_")}
    if not spares:
        return spares, []
    masters = dict(components)
    nets = read_spare_nets(path, spares)
    faults = []
    connected = set()
    for net, (connections, clock) in nets.items():
        drivers = [(name, pin) for name, pin in connections
                   if name != "PIN" and pins.get(masters.get(name), {}).get(pin) == "OUTPUT"]
        tied = (len(drivers) == 1 and masters.get(drivers[0][0], "").startswith(("TIEHI", "TIELO"))
                and not clock and all(name != "PIN" for name, _ in connections))
        for name, pin in connections:
            if name not in spares:
                continue
            connected.add((name, pin))
            direction = pins.get(spares[name], {}).get(pin)
            # A spare tie cell may drive other spares.
            loads = [(other, other_pin) for other, other_pin in connections if (other, other_pin) != (name, pin)
                     and not (spares[name].startswith(("TIEHI", "TIELO")) and other in spares)]
            if direction == "OUTPUT" and loads:
                faults.append(f"{name} output {pin} has {len(loads)} loads on net {net}")
            elif direction == "INPUT" and not tied:
                faults.append(f"{name} input {pin} is on net {net}, not on a tie cell")
    for name, master in spares.items():
        for pin, direction in pins.get(master, {}).items():
            if direction == "INPUT" and (name, pin) not in connected:
                faults.append(f"{name} input {pin} is open")
    return spares, faults


def classify(masters, lef):
    counts = {vt: 0 for vt in VT_OF_SUFFIX.values()}
    areas = {vt: 0.0 for vt in VT_OF_SUFFIX.values()}
    skipped = {}
    for master in masters:
        if master not in lef:
            if master.startswith(("fakeram", "fakeregfile")):
                skipped["macro"] = skipped.get("macro", 0) + 1
                continue
            raise CheckError(f"master {master} is in no LEF file")
        area, kind = lef[master]
        if kind.startswith("CORE") and ("WELLTAP" in kind or "SPACER" in kind or "ENDCAP" in kind):
            label = kind.split()[-1].lower()
            skipped[label] = skipped.get(label, 0) + 1
            continue
        match = CELL_NAME.match(master)
        if not match or match.group("suffix") not in VT_OF_SUFFIX:
            raise CheckError(f"master {master} has no known threshold-voltage suffix")
        vt = VT_OF_SUFFIX[match.group("suffix")]
        counts[vt] += 1
        areas[vt] += area
    return counts, areas, skipped


def measure(path, lef_paths):
    lef = read_lef_masters(lef_paths)
    components = read_def_masters(path)
    spares, faults = spare_faults(path, components, read_lef_pins(lef_paths))
    counts, areas, skipped = classify([master for name, master in components if name not in spares], lef)
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    if total_count == 0:
        raise CheckError(f"{path}: no standard cells")

    print(f"vt_share: {path}")
    print(f"vt_share: {total_count} standard cells, {total_area:.1f} um2; left out: "
          + (", ".join(f"{count} {label}" for label, count in sorted(skipped.items())) or "nothing"))
    for vt in VT_OF_SUFFIX.values():
        print(f"vt_share: {vt:<5} {counts[vt]:7d} cells {100.0 * counts[vt] / total_count:6.2f}%  "
              f"{areas[vt]:9.1f} um2 {100.0 * areas[vt] / total_area:6.2f}%")
    count_pct = 100.0 * counts["SLVT"] / total_count
    area_pct = 100.0 * areas["SLVT"] / total_area

    # With spare cells the share is judged with and without them, whichever is higher.
    if spares:
        spare_counts, spare_areas, _ = classify(list(spares.values()), lef)
        print(f"vt_share: spare cells {len(spares)}, {sum(spare_areas.values()):.1f} um2, counted apart: "
              + ", ".join(f"{vt} {spare_counts[vt]}" for vt in VT_OF_SUFFIX.values()))
        with_spares = 100.0 * (counts["SLVT"] + spare_counts["SLVT"]) / (total_count + len(spares))
        print(f"vt_share: SLVT {with_spares:.2f}% of cells with the spare cells, {count_pct:.2f}% without")
        count_pct = max(count_pct, with_spares)
        for fault in faults[:10]:
            print(f"vt_share: MISS spare {fault}")
        if len(faults) > 10:
            print(f"vt_share: MISS {len(faults) - 10} more faults of spare cells")
    return count_pct, area_pct, len(faults)


def verdict(path, lef_paths):
    try:
        count_pct, area_pct, faults = measure(path, lef_paths)
    except (CheckError, OSError, ValueError) as error:
        print(f"VT SHARE ERROR: {error}")
        return 2
    if count_pct <= LIMIT_PCT and not faults:
        print(f"VT SHARE PASS: SLVT {count_pct:.2f}% of cells (limit {LIMIT_PCT:.0f}%), {area_pct:.2f}% of area")
        return 0
    if faults:
        print(f"VT SHARE FAIL: {faults} faults of spare cells, SLVT {count_pct:.2f}% of cells (limit {LIMIT_PCT:.0f}%)")
        return 1
    print(f"VT SHARE FAIL: SLVT {count_pct:.2f}% of cells is over {LIMIT_PCT:.0f}%, {area_pct:.2f}% of area")
    return 1


# SELFTEST
# Two damaged copies of the real DEF: every RVT and LVT cell turned SLVT must
# fail the target, and a copy cut off inside COMPONENTS must fail to read.
def selftest(path, lef_paths):
    if verdict(path, lef_paths) == 2:
        print("VT SHARE SELFTEST FAIL: the real input does not read")
        return 2
    work = tempfile.mkdtemp(prefix="vt_share_")
    try:
        swapped = os.path.join(work, "swapped.def")
        cut = os.path.join(work, "cut.def")
        with open(path) as source, open(swapped, "w") as target:
            for line in source:
                target.write(re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", line))
        with open(path) as source, open(cut, "w") as target:
            inside = 0
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = 1
                elif inside:
                    inside += 1
                    if inside > 100:
                        break
                target.write(line)
        cases = [("all SLVT", swapped, 1), ("cut off", cut, 2)]
        clocked = os.path.join(work, "clocked.def")
        if clock_spare(path, clocked):
            cases.append(("spare flop clocked", clocked, 1))
        else:
            print("vt_share selftest: no spare flop in the layout, no spare case")
        outcomes = []
        for label, damaged, expected in cases:
            status = subprocess.run([sys.executable, __file__, damaged] + [f"--lef={lef}" for lef in lef_paths],
                                    stdout=subprocess.PIPE, text=True).returncode
            print(f"vt_share selftest: {label}: status {status}, {expected} expected")
            outcomes.append(status == expected)
    finally:
        shutil.rmtree(work)
    if all(outcomes):
        print(f"VT SHARE SELFTEST PASS: all {len(outcomes)} damaged copies fail")
        return 0
    print("VT SHARE SELFTEST FAIL: a damaged copy was not refused")
    return 1


# The clock pin of the first spare flop moves from its tie net onto the
# clock net of the first other flop.
def clock_spare(path, target):
    with open(path) as source:
        text = source.read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    spare = re.search(r"\( (spare_\S+) CLK \)", nets.group(1)) if nets else None
    flop = re.search(r"\( ((?!spare_)\S+) CLK \)", nets.group(1)) if nets else None
    if not spare or not flop:
        return False
    body = nets.group(1).replace(spare.group(0), "", 1)
    body = body.replace(flop.group(0), f"{flop.group(0)} {spare.group(0)}", 1)
    with open(target, "w") as damaged:
        damaged.write(text[:nets.start(1)] + body + text[nets.end(1):])
    print(f"vt_share selftest: {spare.group(1)} CLK moves to the clock net of {flop.group(1)}")
    return True


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="cell LEF; default the platform's three")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    lef_paths = arguments.lef or platform_lefs()
    if arguments.selftest:
        return selftest(arguments.def_file, lef_paths)
    return verdict(arguments.def_file, lef_paths)


if __name__ == "__main__":
    sys.exit(main())
