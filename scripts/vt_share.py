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
                masters.append(words[2])
    if declared is None or inside:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if declared != len(masters):
        raise CheckError(f"{path}: COMPONENTS declares {declared} and lists {len(masters)}")
    return masters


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
    masters = read_def_masters(path)
    counts, areas, skipped = classify(masters, lef)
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
    return count_pct, area_pct


def verdict(path, lef_paths):
    try:
        count_pct, area_pct = measure(path, lef_paths)
    except (CheckError, OSError, ValueError) as error:
        print(f"VT SHARE ERROR: {error}")
        return 2
    if count_pct <= LIMIT_PCT:
        print(f"VT SHARE PASS: SLVT {count_pct:.2f}% of cells (limit {LIMIT_PCT:.0f}%), {area_pct:.2f}% of area")
        return 0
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
        outcomes = []
        for label, damaged, expected in (("all SLVT", swapped, 1), ("cut off", cut, 2)):
            status = subprocess.run([sys.executable, __file__, damaged] + [f"--lef={lef}" for lef in lef_paths],
                                    stdout=subprocess.PIPE, text=True).returncode
            print(f"vt_share selftest: {label}: status {status}, {expected} expected")
            outcomes.append(status == expected)
    finally:
        shutil.rmtree(work)
    if all(outcomes):
        print("VT SHARE SELFTEST PASS: both damaged copies fail")
        return 0
    print("VT SHARE SELFTEST FAIL: a damaged copy was not refused")
    return 1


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
