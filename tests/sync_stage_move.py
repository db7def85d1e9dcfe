#!/usr/bin/env python3
import re
import sys

# Moves one stage flop of a synchronizer along x in a copy of a DEF, towards
# the middle of the die, and prints the flop's name and the distance.
source, target, chain, stage, distance = sys.argv[1:6]
with open(source) as layout:
    text = layout.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
name = re.escape(chain).replace(r"\.", r"\\?\.") + r"\\?\.stage\\?\[" + stage + r"\\?\]\S*"
flop = re.compile(rf"^( *- ({name}) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M).search(text)
if not units or not die or not flop:
    print(f"sync_stage_move: no UNITS, DIEAREA or stage {stage} of {chain} in {source}")
    sys.exit(2)

shift = round(float(distance) * int(units.group(1)))
x = int(flop.group(3))
x = x + shift if x < (int(die.group(1)) + int(die.group(3))) // 2 else x - shift
with open(target, "w") as layout:
    layout.write(text[:flop.start()] + f"{flop.group(1)}{x}{flop.group(4)}" + text[flop.end():])
print(f"sync_stage_move: {flop.group(2).replace(chr(92), '')} moved {float(distance):.1f} um along x")
