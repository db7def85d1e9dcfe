#!/usr/bin/env python3
"""Takes the layout's copies of each clock gate back onto the gate they copy, in a netlist for the equivalence check.

A copy is kept out only where its clock, enable and test enable come from the same nets as the original's,
through buffers and pairs of inverters, or where the small cones of logic that drive the two pins compute the
same function of the same nets. Timing repair can rebuild an enable's last gate for a copy (a NOR2 as an OR2
and an inverter), which the second test accepts. Any other copy stops the script.
"""
import itertools
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"^(.*)_copy_\d+$")
SIMPLE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)(\d)x")
COMPLEX = re.compile(r"^(AO|AOI|OA|OAI)(\d+)x")
CONE_DEPTH = 8
CONE_LEAVES = 16


# The logic function of a cell as a function of its input pins, or None for a cell left as a leaf.
def cell_function(cell, pins):
    if re.match(r"(BUF|HB)", cell):
        return ["A"], lambda values: values[0]
    if cell.startswith("INV"):
        return ["A"], lambda values: not values[0]
    match = SIMPLE.match(cell)
    if match:
        kind, count = match.group(1), int(match.group(2))
        inputs = list("ABCDE"[:count])
        reduce = {"AND": all, "NAND": all, "OR": any, "NOR": any}.get(kind)
        if kind in ("XOR", "XNOR"):
            function = lambda values: sum(values) % 2 == 1
        else:
            function = lambda values: reduce(values)
        invert = kind in ("NAND", "NOR", "XNOR")
        return inputs, (lambda values: not function(values)) if invert else function
    match = COMPLEX.match(cell)
    if match:
        kind, sizes = match.group(1), [int(digit) for digit in match.group(2)]
        groups = []
        for letter, size in zip("ABCD", sizes):
            groups.append([letter] if size == 1 and letter in pins else [f"{letter}{index}" for index in range(1, size + 1)])
        inputs = [pin for group in groups for pin in group]
        inner, outer = (all, any) if kind.startswith("AO") else (any, all)
        invert = kind.endswith("I")

        def function(values):
            position = 0
            terms = []
            for group in groups:
                terms.append(inner(values[position:position + len(group)]))
                position += len(group)
            return outer(terms) != invert
        return inputs, function
    return None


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

    # Every net is expanded through every cell of known function, so that both cones end on the same kind of
    # net (a register, a port or a cell left as a leaf). A cone deeper than the limit is not compared.
    def cone(net, depth):
        if net not in driver:
            return net
        cell, pins = driver[net]
        known = cell_function(cell, pins)
        if known is None or not all(pin in pins for pin in known[0]):
            return net
        if depth == 0:
            raise RecursionError(net)
        inputs, function = known
        return (function, [cone(pins[pin], depth - 1) for pin in inputs])

    def leaves(tree, found):
        if isinstance(tree, str):
            found.add(tree)
        else:
            for child in tree[1]:
                leaves(child, found)
        return found

    def evaluate(tree, values):
        if isinstance(tree, str):
            return values[tree]
        return tree[0]([evaluate(child, values) for child in tree[1]])

    def same_function(first, second):
        try:
            trees = [cone(first, CONE_DEPTH), cone(second, CONE_DEPTH)]
        except RecursionError:
            return False
        names = sorted(leaves(trees[0], set()) | leaves(trees[1], set()))
        if len(names) > CONE_LEAVES:
            return False
        for bits in itertools.product((False, True), repeat=len(names)):
            values = dict(zip(names, bits))
            if evaluate(trees[0], values) != evaluate(trees[1], values):
                return False
        return True

    spans = []
    rebuilt = 0
    assigns = []
    for name, (cell, pins, span) in instances.items():
        match = COPY.match(name)
        if not cell.startswith("ICG") or not match:
            continue
        original = instances.get(match.group(1))
        if original is None or not original[0].startswith("ICG"):
            sys.exit(f"merge gate copies: {name} has no original gate")
        for pin in ("CLK", "ENA", "SE"):
            if root(pins[pin]) == root(original[1][pin]):
                continue
            if not same_function(pins[pin], original[1][pin]):
                sys.exit(f"merge gate copies: {name} pin {pin} comes from {root(pins[pin])}, "
                         f"the original's from {root(original[1][pin])}, and their cones differ")
            rebuilt += 1
        spans.append(span)
        assigns.append(f"  assign {pins['GCLK']} = {original[1]['GCLK']} ;\n")

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(assigns) + text[end:]
    open(target, "w").write(text)
    print(f"merge gate copies: {len(assigns)} copies taken back onto their gates, "
          f"{rebuilt} pins of them through a rebuilt cone of the same function")


if __name__ == "__main__":
    main()
