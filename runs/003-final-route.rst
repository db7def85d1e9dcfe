Run 003: route of the frozen RTL
================================

The netlist was synthesized from commit 16ca3e0, with the flow overflow
table (45,773 cells with the 38 macros, 9,863 registers, estimated 12 ps
short of the core clock). The flow ran from an export of commit d341806 with
``make final`` on eight threads, in about three minutes. ``doc/layout.png``
is drawn from its ``final.def``.

Two changes came from trial runs and from sign-off on run 002:

- Sign-off's electrical check failed run 002 on 20 ports that met logic with
  no buffer: ``core_clk`` and ``ring_clk`` drove their clock muxes, and each
  ``scan_out`` bit its AND gate. The clock tree hook now puts a buffer beside
  each clock mux between the port and the mux, and the scan stitching puts
  one between each scan output gate and its port. Both are kept from repair.
  On run 002 the same check passed slack (setup +30.4 ps, hold +11.3 ps) and
  clocks.
- Two trials of the clock tree on the frozen netlist, both with the tree's
  skew bounded at 30 ps instead of 40: with the macro pins asked 45 ps ahead
  the core clock's skew at SS was 48.7 ps and 38 of 42 macro pins lay 30 to
  40 ps ahead of the register mean; asked 42 ps ahead, 56.2 ps and 33 of 42.
  The first was taken.

Results
-------

==========================  ==================  ==================  ==================
figure                      slow                typical             fast
==========================  ==================  ==================  ==================
setup WNS (final report)    +30.4 ps                                +173.9 ps
hold WNS (final report)     +39.6 ps                                +8.2 ps
core_clk insertion, skew    339.7 ps, 59.6 ps   263.2 ps, 46.1 ps   221.5 ps, 39.3 ps
tapa_clk insertion, skew    187.3 ps, 47.5 ps   141.2 ps, 36.8 ps   116.0 ps, 31.1 ps
tapb_clk insertion, skew    195.9 ps, 49.0 ps   149.4 ps, 39.7 ps   123.7 ps, 34.7 ps
macro pins from reg. mean   -45.8 to -23.2 ps   -35.6 to -16.6 ps   -29.8 to -13.6 ps
hold buffers                2.91%               2.91%               2.91%
==========================  ==================  ==================  ==================

- Placement: core clock +18.6 ps at SS with ideal clocks, 64.6% of the core
  used.
- 55,134 standard cells, 8,250 um2. SLVT 16.7% of the cells, LVT 10.6%.
- 2,976 hold buffers (1,598 after the tree, 1,380 after global routing),
  240.8 um2, and no delay cells.
- Detailed routing closed with no violation. Global routing left no edge
  short of tracks, and 262 edges above its derated capacity (M6 199 tracks,
  M4 105, M2 40), again in the engine bands.

The finished database is ``6_final.odb`` with ``final.def``, ``final.gds``,
``final.v`` and ``final_slow.spef``, ``final_typical.spef`` and
``final_fast.spef`` in the flow folder of the build.

What is open
------------

- The core clock's skew at SS is 59.6 ps against the limit of 60 ps. The
  port buffer added about 30 ps of insertion to every tree, and the earliest
  macro pin (45.8 ps ahead) sets the skew with the latest register. The
  trial without the port buffer had 48.7 ps on the same settings.
- 24 of 42 core clock macro pins lie 30 to 40 ps ahead of the register mean
  at SS, the tap FIFO write clocks 44 to 46 ps ahead. At FF every pin is
  under 30 ps ahead, since the whole tree is faster there.
- Global routing overflow above the derated capacity is not zero. The
  router stops once no edge is short of tracks, and detailed routing closed.
- Sign-off's slack, clocks and electrical checks were started on this layout
  and had not finished when this record was written. No DRC deck, IR drop,
  equivalence check or full sign-off was run.
