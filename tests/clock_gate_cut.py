#!/usr/bin/env python3
import re
import sys

# Takes the CLK pin of the first SRAM clock gate off its net in a copy of a DEF,
# and prints the gate's name and the macro clock pin behind it.
source, target = sys.argv[1], sys.argv[2]
with open(source) as layout:
    text = layout.read()

nets_at = text.find("\nNETS ")
pin = re.compile(r" \( (\S*u_sram\.u_gate\.u_cell) CLK \)").search(text, nets_at)
if nets_at < 0 or not pin:
    print(f"clock_gate_cut: no SRAM clock gate on a net in {source}")
    sys.exit(2)

with open(target, "w") as layout:
    layout.write(text[:pin.start()] + text[pin.end():])
gate = pin.group(1).replace("\\", "")
print(f"clock_gate_cut: {gate} CLK")
print(f"clock_gate_cut: {gate[:-len('u_gate.u_cell')]}u_macro/clk")
