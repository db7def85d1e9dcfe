#!/usr/bin/env python3
"""Splice the ECO's registers into a routed base netlist.

Reads the base's final netlist, the netlist of the patched RTL and the list
of new and changed registers in eco/, and writes the edit file that the
ECO stage of the flow (flow/eco.tcl) applies to the routed database.
"""

import argparse
import collections
import re
import sys

# Output pins of the kit's standard cells and of the memory macros
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}
SCAN_MASTER = re.compile(r"^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$")


class Netlist:
    def __init__(self):
        self.insts = {}        # name -> (cell, {pin: [bit nets]})
        self.ports = {}        # bit name -> direction
        self.driver = {}       # net -> (inst, pin, bit)
        self.loads = collections.defaultdict(list)


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def is_output(cell, pin):
    if cell.startswith("fake"):
        return pin in MACRO_OUTPUTS
    return pin in CELL_OUTPUTS


def is_sequential(cell):
    return bool(re.match(r"^(S?DFF|SDF|DHL|DLL|ICG|fake)", cell))


def bits_of(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [bit for part in split_top(inner) for bit in bits_of(part)]
    if re.match(r"^\d+'b[01]+$", expression):
        value = expression.split("'b")[1]
        return ["1'b" + bit for bit in value]
    return [strip_name(expression)]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def parse(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"eco splice: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    body = text[text.index(";", start.end()) + 1:end]

    netlist = Netlist()
    # Escaped names end at white space and may hold ';'
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        statement = statement.strip()[:-1].strip()
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("wire", "reg"):
            continue
        if keyword in ("input", "output", "inout"):
            declaration = words[1]
            width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", declaration)
            names = width.group(3) if width else declaration
            for name in names.split(","):
                name = strip_name(name.strip())
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for index in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{index}]"] = keyword
                else:
                    netlist.ports[name] = keyword
            continue
        if keyword == "assign":
            # Kept as a buffer, so that the port stays driven and nothing
            # behind it is taken for dead
            target, source = words[1].split("=", 1)
            netlist.insts["assign " + target.strip()] = ("ASSIGN", {"A": bits_of(source), "Y": bits_of(target)})
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"eco splice: cannot read statement: {statement[:120]}")
        cell, name, connections = match.groups()
        name = strip_name(name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = bits_of(expression)
        netlist.insts[name] = (cell, pins)

    for name, (cell, pins) in netlist.insts.items():
        for pin, bits in pins.items():
            for index, net in enumerate(bits):
                if net.startswith("1'b"):
                    continue
                if is_output(cell, pin):
                    netlist.driver[net] = (name, pin, index)
                else:
                    netlist.loads[net].append((name, pin, index))
    return netlist


def register_key(name):
    return name.split("$", 1)[0]


def read_register_list(path, prefix):
    new = []        # (pattern, anchor pattern)
    changed = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "new" and len(words) == 3:
            new.append((prefix + words[1], prefix + words[2]))
        elif words[0] == "changed" and len(words) == 2:
            changed.append(prefix + words[1])
        else:
            sys.exit(f"eco splice: cannot read register list line: {line}")
    return new, changed


def expand(pattern):
    """u_a.b[63:32] -> u_a.b[63] .. u_a.b[32]; [*] stays a wildcard."""
    range_match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if range_match:
        base, high, low = range_match.group(1), int(range_match.group(2)), int(range_match.group(3))
        return [f"{base}[{index}]" for index in range(low, high + 1)]
    return [pattern]


def matches(key, pattern):
    if "[*]" in pattern:
        stem = pattern.replace("[*]", "")
        found = re.match(r"^(.*)\[(\d+)\]$", key)
        return bool(found) and found.group(1) == stem
    return key == pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("registers")
    parser.add_argument("edits")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--summary")
    args = parser.parse_args()

    base = parse(args.base, args.top)
    patched = parse(args.patched, args.top)
    new_patterns, changed_patterns = read_register_list(args.registers, args.prefix)

    base_registers = {register_key(name): name for name, (cell, _) in base.insts.items() if is_sequential(cell)}
    patched_registers = {register_key(name): name for name, (cell, _) in patched.insts.items() if is_sequential(cell)}

    # NEW AND CHANGED REGISTERS
    new_registers = {}
    for key, name in sorted(patched_registers.items()):
        if key in base_registers:
            continue
        anchors = [anchor for pattern, anchor in new_patterns if matches(key, pattern)]
        if not anchors:
            sys.exit(f"eco splice: register {name} of the patched netlist is neither in the base nor listed as new")
        anchor = anchors[0]
        if "[*]" in anchor:
            anchor = anchor.replace("[*]", "[" + re.match(r"^.*\[(\d+)\]$", key).group(1) + "]")
        if anchor not in base_registers:
            sys.exit(f"eco splice: anchor {anchor} of {name} is not a register of the base")
        new_registers[name] = base_registers[anchor]
    for pattern, _ in new_patterns:
        if not any(matches(register_key(name), pattern) for name in new_registers):
            sys.exit(f"eco splice: listed new register {pattern} is not in the patched netlist")
    missing = [key for key in base_registers if key not in patched_registers and not key.startswith("scan_")]
    lost = [key for key in missing if not re.search(r"_copy_\d+$", key)]
    if lost:
        sys.exit(f"eco splice: {len(lost)} registers of the base are not in the patched netlist, e.g. {lost[:5]}")

    changed_registers = []
    for pattern in changed_patterns:
        for key in expand(pattern):
            if key not in base_registers or key not in patched_registers:
                sys.exit(f"eco splice: changed register {key} is missing from a netlist")
            changed_registers.append(key)

    # CONES OF THE PATCHED NETLIST
    # Copied back to registers, ports and macro pins. Cells keep the patched
    # netlist's names with an eco1_ prefix, registers their own names.
    copied = {}           # patched inst -> anchor base inst
    cone_order = []
    leaf_nets = set()

    def copy_cone(net, anchor):
        stack = [net]
        while stack:
            current = stack.pop()
            if current.startswith("1'b") or current in patched.ports:
                leaf_nets.add(current)
                continue
            driver = patched.driver.get(current)
            if driver is None:
                sys.exit(f"eco splice: net {current} of the patched netlist has no driver")
            inst = driver[0]
            cell = patched.insts[inst][0]
            if is_sequential(cell):
                leaf_nets.add(current)
                continue
            if inst in copied:
                continue
            copied[inst] = anchor
            cone_order.append(inst)
            for pin, bits in patched.insts[inst][1].items():
                if not is_output(cell, pin):
                    stack.extend(bits)

    for name, anchor in new_registers.items():
        cell, pins = patched.insts[name]
        for pin in ("D", "ENA"):
            for net in pins.get(pin, []):
                copy_cone(net, anchor)
    for key in changed_registers:
        name = patched_registers[key]
        copy_cone(patched.insts[name][1]["D"][0], base_registers[key])

    # BASE NET OF EACH LEAF
    def base_port_net(port):
        loads = base.loads.get(port, [])
        if len(loads) == 1:
            inst, pin, _ = loads[0]
            cell, pins = base.insts[inst]
            if re.match(r"^BUFx", cell):
                return pins["Y"][0]
        return port

    new_nets = set()
    net_map = {}
    for net in leaf_nets:
        if net.startswith("1'b"):
            net_map[net] = "@tie_hi" if net.endswith("1") else "@tie_lo"
        elif net in patched.ports:
            if net in ("scan_en",):
                net_map[net] = "@scan_en"
            else:
                net_map[net] = base_port_net(net)
        else:
            inst, pin, index = patched.driver[net]
            if inst in new_registers:
                continue
            key = register_key(inst)
            base_name = base_registers.get(key)
            if base_name is None and patched.insts[inst][0].startswith("fake"):
                base_name = inst if inst in base.insts else None
            if base_name is None:
                sys.exit(f"eco splice: leaf {net} comes from {inst}, which the base lacks")
            base_bits = base.insts[base_name][1].get(pin)
            if not base_bits or base_bits[index].startswith("1'b") or base_bits[index] == "":
                sys.exit(f"eco splice: base register {base_name} has no net on {pin}")
            net_map[net] = base_bits[index]

    def mapped(net):
        if net in net_map:
            return net_map[net]
        name = "eco1_" + net
        new_nets.add(name)
        net_map[net] = name
        return name

    # EDITS
    lines_inst = []
    lines_pin = []
    for name, anchor in new_registers.items():
        cell, pins = patched.insts[name]
        scan = SCAN_MASTER.match(cell)
        if scan:
            master = f"SDFH{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
        elif cell.startswith("ICG"):
            master = cell
        else:
            sys.exit(f"eco splice: new register {name} is a {cell}, which has no scan twin here")
        lines_inst.append(f"inst {name} {master} {anchor}")
        for pin, bits in sorted(pins.items()):
            net = bits[0] if bits else ""
            if not net:
                continue
            if pin == "CLK":
                driver = patched.driver.get(net)
                if driver and driver[0] in new_registers:
                    lines_pin.append(f"pin {name} CLK {mapped(net)}")
                else:
                    lines_pin.append(f"pin {name} CLK @clock")
            elif pin == "SE":
                lines_pin.append(f"pin {name} SE @scan_en")
            else:
                lines_pin.append(f"pin {name} {pin} {mapped(net)}")
        if scan:
            lines_pin.append(f"pin {name} SE @scan_en")
            lines_pin.append(f"pin {name} SI @scan_in")
    for inst in cone_order:
        cell, pins = patched.insts[inst]
        new_name = "eco1_" + inst
        lines_inst.append(f"inst {new_name} {cell} {copied[inst]}")
        for pin, bits in sorted(pins.items()):
            if bits:
                lines_pin.append(f"pin {new_name} {pin} {mapped(bits[0])}")
    for key in changed_registers:
        name = patched_registers[key]
        lines_pin.append(f"pin {base_registers[key]} D {mapped(patched.insts[name][1]['D'][0])}")

    # DEAD CELLS OF THE BASE
    # The old next-state cones lose their loads; every cell left with no load
    # is removed, back to the first cell that still drives something else.
    removed = set()
    load_count = {net: len(loads) for net, loads in base.loads.items()}
    stack = []
    for key in changed_registers:
        old = base.insts[base_registers[key]][1]["D"][0]
        load_count[old] -= 1
        stack.append(old)
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net in base.ports:
            continue
        driver = base.driver.get(net)
        if driver is None:
            continue
        inst = driver[0]
        cell, pins = base.insts[inst]
        if inst in removed or is_sequential(cell):
            continue
        outputs = [bit for pin, bits in pins.items() if is_output(cell, pin) for bit in bits if bit]
        if any(load_count.get(bit, 0) > 0 or bit in base.ports for bit in outputs):
            continue
        removed.add(inst)
        for pin, bits in pins.items():
            if not is_output(cell, pin):
                for bit in bits:
                    if bit and not bit.startswith("1'b"):
                        load_count[bit] = load_count.get(bit, 0) - 1
                        stack.append(bit)

    with open(args.edits, "w") as out:
        out.write(f"# Generated by scripts/eco_splice.py from {args.base} and {args.patched}\n")
        out.write(f"# {len(new_registers)} new registers, {len(changed_registers)} changed registers, "
                  f"{len(cone_order)} cells copied from their cones, {len(removed)} base cells removed\n")
        for inst in sorted(removed):
            out.write(f"remove {inst}\n")
        for net in sorted(new_nets):
            out.write(f"net {net}\n")
        for line in lines_inst:
            out.write(line + "\n")
        for line in lines_pin:
            out.write(line + "\n")

    summary = (f"eco splice: {len(new_registers)} new registers, {len(changed_registers)} changed, "
               f"{len(cone_order)} cells copied, {len(removed)} base cells removed, {len(new_nets)} new nets")
    print(summary)
    if args.summary:
        counts = collections.Counter(base.insts[inst][0] for inst in removed)
        with open(args.summary, "w") as out:
            out.write(summary + "\n")
            for cell, count in counts.most_common():
                out.write(f"removed {cell} {count}\n")


if __name__ == "__main__":
    main()
