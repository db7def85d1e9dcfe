#!/usr/bin/env python3
"""Pin and outline view of a routed layout: die, rows, pins and macros."""

import argparse
import hashlib
import re
import sys

MACRO_MASTERS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64")
HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def statements(lines, start):
    """Statements of a DEF section from line start, each as its lines, up to END."""
    statement = []
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("END "):
            return index
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []
    raise ValueError(f"section from line {start + 1} has no END")


def section(lines, name):
    for index, line in enumerate(lines):
        if re.match(rf"{name} \d+ ;", line):
            return index
    raise ValueError(f"no {name} section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("view", help="view to write")
    parser.add_argument("--level", required=True, help="level of the layout, for the view's first lines")
    parser.add_argument("--macros", type=int, required=True, help="macros the layout must hold")
    args = parser.parse_args()

    data = open(args.layout, "rb").read()
    sha = hashlib.sha256(data).hexdigest()
    lines = data.decode().splitlines()

    header = [line for line in lines if line.split(" ", 1)[0] in HEADER_KEYWORDS]
    if [line.split(" ", 1)[0] for line in header] != list(HEADER_KEYWORDS):
        sys.exit(f"outline_view: {args.layout} lacks one of {' '.join(HEADER_KEYWORDS)}")
    rows = [line for line in lines if line.startswith("ROW ")]
    if not rows:
        sys.exit(f"outline_view: {args.layout} has no rows")

    macros = []
    for statement in statements(lines, section(lines, "COMPONENTS") + 1):
        fields = statement[0].split()
        if len(fields) > 2 and fields[0] == "-" and fields[2] in MACRO_MASTERS:
            macros.append(statement)
    if len(macros) != args.macros:
        sys.exit(f"outline_view: {args.layout} holds {len(macros)} macros, {args.macros} expected")

    pins_start = section(lines, "PINS")
    pins = list(statements(lines, pins_start + 1))
    if not pins:
        sys.exit(f"outline_view: {args.layout} has no pins")

    with open(args.view, "w") as view:
        view.write(f"# Pin and outline view of {args.level}, written by scripts/outline_view.py\n")
        view.write(f"# from final.def sha256 {sha}\n")
        view.write("\n".join(header[:4]) + "\n")
        view.write("\n".join(header[4:]) + "\n\n")
        view.write("\n".join(rows) + "\n\n")
        view.write(f"COMPONENTS {len(macros)} ;\n")
        view.write("".join("\n".join(statement) + "\n" for statement in macros))
        view.write("END COMPONENTS\n\n")
        view.write(f"PINS {len(pins)} ;\n")
        view.write("".join("\n".join(statement) + "\n" for statement in pins))
        view.write("END PINS\n\nEND DESIGN\n")
    print(f"outline_view: {args.view}: {len(rows)} rows, {len(macros)} macros, {len(pins)} pins, "
          f"from {args.level} final.def sha256 {sha}")


if __name__ == "__main__":
    main()
