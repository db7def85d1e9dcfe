Run 001: first placement
========================

The first full-size netlist was taken through floorplan, placement and the
timing repair after placement, at SS with ideal clocks. The netlist was the
synthesis output of 07:22 (43,713 cells with the 38 macros, 9,031 registers,
estimated 57 ps short of the core clock). The flow ran on four threads with
``make place`` and took about 80 s.

Floorplan
---------

The floorplan script sized the core from the netlist:

.. code-block:: text

   floorplan: 43675 cells, 6354.1 um2
   floorplan: 38 macros, 33506.9 um2
   floorplan: core 358.560 x 179.280 um, 64282.6 um2, utilization 62.0%
   floorplan: die 362.880 x 183.600 um
   macros: engine rows end 129.76 um from the west edge, centre 99.04 um wide

The cells came out at 6,350 um2 instead of the 11,000 um2 that the plan
assumed, so the core is 179 um tall instead of 190. The two rows of 84 um
macros leave a band of 11.3 um between them, of which 9.1 um carries rows.

Scan insertion swapped all 9,031 flops, and stitching after global placement
made 16 chains with 3 lockup latches.

Results
-------

``doc/layout_placed.png`` shows this placement. It is drawn from
``build/flow/place.def`` by ``scripts/layout_picture.tcl``.

After placement and repair there were 51,206 cells (7,584 um2, taps not
counted) and the core was 64.4% full. Of these cells 24.4% are SLVT, 19.5%
LVT and 56.1% RVT.

========  ==========  ==========  ========  ==========
clock     setup WNS   setup TNS   failing   hold WNS
========  ==========  ==========  ========  ==========
core_clk  -105.6 ps   -105.6 ps   1         9.4 ps
tapa_clk  401.0 ps    0           0         7.2 ps
tapb_clk  -57.6 ps    -57.6 ps    1         7.7 ps
ring_clk  -318.8 ps   -318.8 ps   1         9.5 ps
========  ==========  ==========  ========  ==========

Setup is at SS and hold at FF, both before the clock tree. Each clock's one
failing endpoint is the SI pin of the first flop after a lockup latch, for
example ``scan_lockup_0_0/Q -> u_tapa_fifo.read_gray[6]/SI``. These are scan
shift paths that the functional constraints still time. Every functional path
met, the worst by 14.5 ps:

.. code-block:: text

   14.5  core_clk  u_engine_b.g_bank[0].g_lane[1].u_sram.u_macro/rd_out[3] -> u_engine_b.base_end_s7[94]/D
   16.6  core_clk  u_engine_a.g_bank[0].g_lane[1].u_sram.u_macro/rd_out[34] -> u_engine_a.base_end_s7[94]/D
   18.0  core_clk  u_engine_a.g_bank[3].g_lane[1].u_sram.u_macro/rd_out[67] -> u_engine_a.base_end_s7[122]/D

The trial global route after repair used 21.3% of the routing resources and
left 657 gcells over capacity (M6 368, M4 180, M2 108, M3 1). 0.6% of the die
is above 100%, the worst at (277.0, 94.6) um with 111%, in engine B's band
where banks 1 and 2 meet it.

Cause and fix
-------------

The first runs missed the core clock by 100 to 220 ps, on the same SRAM read
paths. The engines' channels and bands were empty, and their logic sat in the
centre, 50 to 150 um from the macros. The macro placer, which the flow calls
after our macro script, found every macro fixed but still put a soft blockage
of the platform's 10 um halo around each one. The 12 um pin channels and the
band were then closed to cells, and global placement saw 85% of the remaining
rows filled. With the halo set to the rows' own 1.08 um the cells went back
beside their macros. The runs below are on the same netlist, the first two
without scan:

=================================  ==========  ==========  ========  ==========  ===============
run                                core WNS    core TNS    failing   overflow    cells (no taps)
=================================  ==========  ==========  ========  ==========  ===============
macro halo 10 um                   -123.6 ps   -19.6 ns    423       695         56,054
macro halo 1.08 um                 -14.4 ps    -0.09 ns    15        269         50,561
with scan, constraints read once   -182.6 ps   -23.8 ns    338       2,417       51,706
with scan, constraints read again  -134.0 ps   -0.28 ns    24        1,419       51,368
as committed                       -105.6 ps   -0.11 ns    1         657         51,206
=================================  ==========  ==========  ========  ==========  ===============

Two more faults came out with scan. Swapping a flop makes a new instance, and
the exceptions that named the old pins were dropped with it, so the ring's
held-word paths were timed as synchronous (-182.6 ps). The floorplan hook now
reads the constraints again after the swap. The flow's list of cells to avoid
also barred every scan flop from sizing, and freeing them took the last
functional misses away (the last two rows).

Orientation of the engine rows
------------------------------

Three orientations of the north and south rows were compared over three
placement seeds each, all with the 10 um halo still in place, so the
comparison should be repeated:

====================================  ================  ===============
read-data pins                        core WNS (ps)     core TNS (ns)
====================================  ================  ===============
away from the band in both rows       -103, -167, -147  -13, -23, -24
toward the band in both rows          -217, -210, -204  -50, -39, -39
toward it north, away from it south   -152, -134, -122  -22, -18, -9
====================================  ================  ===============

Read-data pins toward the band were clearly worse. The committed floorplan
flips the north row, which turns its clock pins toward the middle, as the
south row's are, and its read data away from the band.

What the RTL and the constraints must change
--------------------------------------------

- The engines add ``len`` to ``start`` right behind the SRAM read
  (``rd_out`` to ``base_end_s7``). The macro's clock-to-output takes 240 ps of
  the 709 ps with its derate, and the bank mux and the 32-bit adder took
  about 540 ps more while the macros' wires were long. It meets now by 14.5 ps.
  Registering the read data first, or storing the end in the word, would
  give this stage back the margin the clock tree and routing will take.
- The comparisons of stage 7 against the bypassed results
  (``recent_window``, ``recent_start`` to ``*_window_s8``) are the next
  group, at -3 to -14 ps in the earlier runs.
- The functional constraints time the SI pins of the flops behind the three
  lockup latches across clock domains. These paths exist only in shift mode.

Not run or not checked
----------------------

- The clock tree and the route ran once on this placement, to try the hooks.
  The tree step joined the 48 macro clock pins to the register trees and
  added 4,991 hold buffers, mostly on scan shift paths. After global routing
  the worst setup slack was -460.9 ps and the core clock's reported skew
  226 ps, with one register clocked 486 ps after the root. None of this was
  analysed for this record.
- Detailed routing left 900 violations, all but two of them on M4 along the
  east-facing pin edges of mark store macros 0 and 2 (x = 160.5 and 190.3 um).
  The west-facing macros across the same channels have none. Turning macro 0
  from R180 to MY left the count at 911, so the cause is still open.
- The floorplan check of the routed layout passed (utilization, outline,
  keep-outs, macro orientation, pin sides, 16 scan chains, layers).
- No DRC deck, IR drop or sign-off check was run.
- The hold buffer strips beside the macros' pin edges were measured only on a
  private stand-in netlist, where they took the overflow from 331 to 151
  gcells. Their effect on this netlist was not separated.
- The placement figures come from the flow's own timer with placement
  parasitics. The SRAM views are typical only, so figures on their paths are
  estimates.
