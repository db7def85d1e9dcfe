Run 002: first finished route
=============================

The netlist was the synthesis of 10:51 from the working tree, with the flow
overflow table in progress (45,871 cells with the 38 macros, 9,855
registers, estimated 13 ps short of the core clock). The flow ran with
``make final`` on eight threads and took about four minutes from the
floorplan to the GDS. ``doc/layout.png`` shows the final layout, drawn from
its ``final.def``.

Results
-------

==========================  ==================  ==================  ==================
figure                      slow                typical             fast
==========================  ==================  ==================  ==================
setup WNS (final report)    +29.2 ps                                +182.2 ps
hold WNS (final report)     +35.1 ps                                +4.3 ps
core_clk insertion, skew    311.9 ps, 54.6 ps   237.4 ps, 40.9 ps   198.0 ps, 34.5 ps
tapa_clk insertion, skew    163.9 ps, 46.7 ps   123.5 ps, 36.3 ps   101.8 ps, 31.3 ps
tapb_clk insertion, skew    172.6 ps, 33.9 ps   130.1 ps, 26.5 ps   107.0 ps, 22.6 ps
macro pins from reg. mean   -39.6 to -18.4 ps   -32.0 to -13.9 ps   -27.5 to -11.1 ps
hold buffers                2.62%               2.62%               2.62%
==========================  ==================  ==================  ==================

The final report times the flow's constraints (both modes at once, scan
enable free), with the extraction read for each corner on its own. The
clock figures come from the project's clock tree check in func mode, and
include the macro clock pins in the skew. The typical corner has no final
report of its own.

- 55,197 standard cells, 8,251 um2 (taps, fill and decap not counted).
  SLVT 18.4% of the cells, LVT 12.6%.
- 2,532 hold buffers (1,452 after the tree, 1,080 after global routing),
  216.5 um2, and no delay cells.
- Detailed routing closed with no violation. Global routing left no gcell
  edge short of tracks, but 856 edges above the router's derated capacity
  (M6 868 tracks, M4 298, M2 205).

Cause and fix
-------------

Trial routes of run 001's floorplan on this netlist left 891 router
violations, all on M4 at the east pin edges of mark store macros 0 and 2.
The register files leave M4 open for 0.1 um along their pin edge, and their
supply stripes stop 48 nm short of it. At those two macros an M5 track
crossed each pin 8 nm inside the edge, so the via pad on M4 came within
16 nm of the stripe ends:

.. code-block:: text

   Metal Spacing M4 160.4840 149.5440 net:VDD net:clknet_leaf_14__012900_
   Lef58SpacingEndOfLine M4 190.3000 ...

At the west-facing macros the nearest track lay 6 nm outside the edge, and
at the tap A FIFOs, also east-facing, 4 nm outside it. The macro script now
moves every macro with an open pin edge by whole sites until the nearest M5
track lies at most 6 nm outside its pin edge. A first cut at 12 nm left
23 violations at two west-facing macros whose track stood 12 nm out, and
shorts that stopped the extraction. At 6 nm the route closed with none.

The clock trees follow the hooks left from run 001, finished here:

- Each root clock mux is moved to the core edge beside its port before the
  tree is built.
- The macro clock pins are asked for a latency of 39 ps ahead of the
  registers, which the tree builder makes as skew and then takes off the
  pins. At placement the pins landed 31 to 47 ps ahead of the register mean
  when 45 ps was asked, about 4 ps later than asked.
- The tree builder's skew is bounded at 40 ps, which it holds for the
  registers (core_clk 24 ps between the earliest and the latest at SS).
- Repair after the tree runs setup first, then hold with a 3 ps margin.

Run 001's trial tree had 486 ps of insertion, 226 ps of skew and 4,991 hold
buffers. This run has 312 ps, 55 ps and 2,532.

================================  ===============  ============
figure                            run 001 trial    run 002
================================  ===============  ============
core_clk insertion at SS          486 ps           311.9 ps
core_clk skew at SS               226 ps           54.6 ps
hold buffers                      4,991            2,532
router violations                 900              0
setup WNS at SS after routing     -460.9 ps (GR)   +29.2 ps
================================  ===============  ============

What is open
------------

- The macro clock pins come out later than asked once routed: 18 to 40 ps
  ahead of the register mean at SS, and 11 to 28 ps at FF, against the plan's
  30 to 40 ps. The core clock's skew with them is 54.6 ps at SS, close to the
  limit of 60 ps.
- Global routing stops once no edge is short of tracks, and leaves edges
  above its derated capacity in the engine bands where the pin channels of
  banks 2 and 3 cross them (near x = 82 and 280 um). The same flow on the
  netlist of 10:46 had left 243 such edges, so the count is sensitive to
  small changes. Nets there include all 192 read-data bits of each tap's
  FIFOs, which cross the engine rows to the descriptor registers in the
  centre.
- The netlist was synthesized from RTL that was still being changed, so this
  run is not repeatable from a commit.
- No sign-off check, DRC deck, IR drop analysis or equivalence check was run
  on this layout.
