#!/usr/bin/env python3
"""Reads the global router's final congestion table from the logs of
scripts/route_congestion.tcl and prints one summary per layout.

Arguments are NAME=LOG pairs. Status 0 where no gcell edge is short of
tracks in any log, 1 where one is, 2 where a log lacks the final table, the
edge count or the tightest gcell, or a line of the table cannot be read.
"""
import re
import sys


def fail(message):
    print(f"ROUTE CONGESTION ERROR: {message}")
    sys.exit(2)


def read_log(name, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{name}: {path} cannot be read: {error}")
    try:
        start = next(i for i, line in enumerate(lines) if "GRT-0096] Final congestion report" in line)
    except StopIteration:
        fail(f"{name}: {path} holds no final congestion report")
    layers = {}
    total = None
    for line in lines[start + 1:]:
        if line.startswith("Layer") or line.startswith("----"):
            continue
        if not line.strip():
            break
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if not match:
            fail(f"{name}: unread line in the congestion table of {path}: {line!r}")
        layer, resource, demand, usage, _, _, edges = match.groups()
        row = {"resource": int(resource), "demand": int(demand), "usage": float(usage), "edges": int(edges)}
        if layer == "Total":
            total = row
        else:
            layers[layer] = row
    if total is None or not layers:
        fail(f"{name}: the congestion table of {path} has no Total row or no layer")
    if sum(row["edges"] for row in layers.values()) != total["edges"]:
        fail(f"{name}: the layers' edges do not add up to the Total row in {path}")
    short = None
    for line in lines:
        if "GRT-9010]" in line and "all have free tracks" in line:
            short = 0
        match = re.search(r"GRT-9012\].* (\d+) gcell edges short of free tracks", line)
        if match:
            short = int(match.group(1))
    if short is None and total["edges"] == 0:
        short = 0
    if short is None:
        fail(f"{name}: {path} does not say how many edges are short of tracks")
    tightest = None
    for line in lines[start:]:
        match = re.search(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%", line)
        if match:
            tightest = match.groups()
        match = re.search(r"GRT-9012\].* up to (\d+)% near \(([\d.]+), ([\d.]+)\) um", line)
        if match:
            percent, x, y = match.groups()
            tightest = (x, y, x, y, percent)
    if tightest is None:
        fail(f"{name}: {path} names no tightest gcell")
    return layers, total, short, tightest


def main():
    if len(sys.argv) < 2:
        fail("give NAME=LOG pairs")
    status = 0
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not path:
            fail(f"{argument} is not NAME=LOG")
        layers, total, short, tightest = read_log(name, path)
        per_layer = ", ".join(f"{layer} {row['edges']}" for layer, row in layers.items() if row["edges"])
        print(f"route_congestion: {name}: {total['edges']} gcell edges over derated capacity"
              f" ({per_layer or 'none'}), {short} short of tracks, demand {total['demand']}"
              f" of {total['resource']} tracks ({total['usage']:.2f}%),"
              f" tightest {tightest[4]}% at ({tightest[0]}, {tightest[1]}) um")
        if short:
            status = 1
    if status:
        print("ROUTE CONGESTION FAIL: gcell edges short of tracks")
    else:
        print("ROUTE CONGESTION PASS: no gcell edge short of tracks")
    return status


if __name__ == "__main__":
    sys.exit(main())
