#!/usr/bin/env python3
"""Takes the layout's copies of each clock gate back onto the gate they copy, in a netlist for the equivalence check.

A copy is kept out only where its clock, enable and test enable come from the same nets as the original's,
through buffers and pairs of inverters alone. Any other copy stops the script.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^(.*)_copy_\d+$")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name.lstrip("\\")] = (cell, pins, match.span())
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = (cell, pins)

    def root(net):
        inverted = False
        for _ in range(256):
            if net not in driver:
                break
            cell, pins = driver[net]
            if re.match(r"(BUF|HB)", cell) and "A" in pins:
                net = pins["A"]
            elif cell.startswith("INV") and "A" in pins:
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    spans = []
    assigns = []
    for name, (cell, pins, span) in instances.items():
        match = COPY.match(name)
        if not cell.startswith("ICG") or not match:
            continue
        original = instances.get(match.group(1))
        if original is None or not original[0].startswith("ICG"):
            sys.exit(f"merge gate copies: {name} has no original gate")
        for pin in ("CLK", "ENA", "SE"):
            if root(pins[pin]) != root(original[1][pin]):
                sys.exit(f"merge gate copies: {name} pin {pin} comes from {root(pins[pin])}, "
                         f"the original's from {root(original[1][pin])}")
        spans.append(span)
        assigns.append(f"  assign {pins['GCLK']} = {original[1]['GCLK']} ;\n")

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    open(target, "w").write(text)
    print(f"merge gate copies: {len(assigns)} copies taken back onto their gates")


if __name__ == "__main__":
    main()
