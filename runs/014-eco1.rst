Runs 014 and 015: ECO 1 on the released layouts
===============================================

ECO 1 adds the event stall counter, the revision field and spare cells to
both released layouts as a change to a frozen design. Run 014 is
``whitethroat_eco1`` on run 011 and run 015 is ``whitethroat_i2_eco1`` on run
013. Both come from ``make LEVEL=... final``: the base is rebuilt, the patched
copy of the RTL is synthesized in the ECO level's own folder, the splice
writes the edit file and ``flow/eco.tcl`` applies it to the routed base.

Splice
------

The base netlist is flat, so the read multiplexer of the registers unit has
no boundary in it: its cells are merged with the ring bridge's response
multiplexer into the next-state logic of ``u_ring_bridge.response_data``.
``scripts/eco_splice.py`` therefore works at registers. It copies the
next-state cones of the 35 new registers (the counter, its flag, its gate and
the stall flop) and of the 32 registers whose next state changes
(``response_data[63:32]``) from the patched netlist, back to registers, ports
and macro pins of the base, and removes the base cells that are left with no
load.

=====================  =================  ===================
figure                 whitethroat_eco1   whitethroat_i2_eco1
=====================  =================  ===================
new registers          35                 35
changed registers      32                 32
cells copied           564                610
base cells removed     435                458
=====================  =================  ===================

Before any layout, the edit files applied as text to run 011's and run 013's
final netlists proved EQUIVALENT to the patched RTL at both levels.

Trials of the ECO stage
-----------------------

The trials ran on the released bases with the real edit files. Each problem
below was fixed in ``flow/eco.tcl`` before the next trial.

- Repair moved 4 start cells, although they were dont_touch, because the
  resizer legalizes its own buffers. Start cells are now locked during repair
  too, and the stage stops when a start cell has moved.
- The netlist's ``ICGx1`` drove all 33 counter flops: 174 ps of delay, 348 ps
  of slew, the flops 98 ps after the register mean and -35 ps of hold after
  the route. The new gate is now copied for clusters of 12 flops by the flow's
  own rule (``flow/gate_copies.tcl``), three copies, each with the master of
  the base gate beside it.
- Setup started at -168 ps (whitethroat) and -229 ps (derivative), because
  every copied cone cell stood beside its ``response_data`` flop and 342 of 599
  had an input more than 30 um away. New logic cells are now pulled toward
  the cells on their nets, setup repair repeats while the worst slack is under
  15 ps, and the last fix repairs setup again on the routed layout.
- A 50 um grid that skips points on macros gave 9 spare groups at
  whitethroat (0.18% of the cell area). Points on a macro now move to the
  nearest free point, which gives 28 groups (0.56%) and 18 groups (0.46%).

Clock gate feed
---------------

The gate is fed from the net above the leaf buffer of its anchor, the base
gate ``u_registers.u_miss_b_gate``, as the plan sets. The base's register
gates hang on leaf nets, so this puts the new gate one buffer earlier than
them. In a trial at whitethroat the counter flops arrived 24.3 ps before the
core clock's register mean at SS, against +8.8 ps with the gate on the leaf
net. Skew stays inside the 50 ps build target either way (46.9 ps against
run 011's 46.0 ps), so the plan's feed is kept and the early arrival is
listed.

Final layouts
-------------

The clean-checkout sign-off of commit 18f5ad1 built run 014 (``final.def`` sha256 ad2ce3ef1c7e85ee) and
run 015 (4317d7a784c9c6f7), and both passed (``signoff-014.rst``).

=====================================  =================  ===================
figure                                 run 014            run 015
=====================================  =================  ===================
cells added (splice, copies, spares,   933 (599, 3, 308,  868 (645, 3, 198,
repair)                                23)                22)
cells removed / resized / moved        435 / 0 / 0        458 / 0 / 0
nets rerouted (sign-off)               1,920              2,037
setup at SS, hold at FF (func)         +31.2, +16.7 ps    +38.2, +13.5 ps
core skew and insertion at SS          46.4, 362.6 ps     37.0, 301.9 ps
counter flops from the register mean   -27.0 to -23.8 ps  -18.7 to -9.6 ps
stall flop from the register mean      -0.1 ps            +2.1 ps
cell area (goal 8,000 / 6,500 um2)     7,946.2 um2        6,236.2 um2
=====================================  =================  ===================

Global-route congestion
-----------------------

The ECO's incremental global route stores no congestion of its own: its
report holds the base's markers. ``make route-congestion`` therefore takes the
detailed wires off a copy of each final layout and routes every net globally
again with the flow's settings (25% capacity adjustment on M2 to M7, clocks
on M4 to M7), the ECO layout and its base alike. It fails only where an edge
is short of tracks. Its self-test routes the layout on M2 to M5 alone and
must fail, and a cut log must be refused; both were seen at both ECO
levels. The figures below come from the layouts of the
18f5ad1 build, read with commit 9116d24.

=============================  ========================  ========================
figure                         run 011 / run 014         run 013 / run 015
=============================  ========================  ========================
edges over derated capacity    75 / 76                   24 / 19
by layer, base                 M2 10, M3 2, M4 19,       M2 1, M4 6, M6 17
                               M6 41, M7 3
by layer, ECO                  M2 14, M3 2, M4 14,       M2 2, M4 4, M6 13
                               M5 1, M6 45
edges short of tracks          0 / 0                     0 / 0
demand (tracks)                1,408,685 / 1,418,701     896,757 / 905,320
tightest gcell                 105% / 105%               98% / 97%
=============================  ========================  ========================

The ECO adds 0.7% and 1.0% of demand and one edge over at whitethroat, and
takes five off at the derivative. The flow's own global route, before
detailed routing, gave 118 and 34 edges on the bases (the pending rows); this
route starts from the final placement with its fill and repair cells, so its
counts are lower and are read only against each other.
