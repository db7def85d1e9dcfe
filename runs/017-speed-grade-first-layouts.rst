Runs 017 and 018: first layouts at 0.667 ns
===========================================

The speed grade's first two layouts ran the flow of the head unchanged at ``core_clk`` 0.667 ns, in run 014's
die with the same macro placement and pins (``speed/outline.def``), each from synthesis at the new period:

- Run 017 has release 1.3's function as it is (commit 310265c, no timing patch).
- Run 018 adds the speed grade's timing patch, which holds each range's end in place of its length in the
  interval macros (commit 7614a83).

Each is ``make LEVEL=whitethroat_1500 THREADS=4 final`` from an empty build folder, about six minutes to GDS,
then ``make report-paths`` (one corner and mode a session) and the flow's final report.

=======================================  ===================  ===================
figure                                   run 017              run 018
=======================================  ===================  ===================
cells at synthesis                       37,454               36,124
standard-cell area after routing         8,002.0 um2          7,734.0 um2
setup to core_clk at SS                  +13.1 ps             +25.7 ps
interval read data at SS                 +13.1 ps             +42.6 ps
the same without lead                    -4.3 ps              +10.6 ps
engine cycle 7, engine cycle 8           +41.2, +51.6 ps      +39.8, +43.6 ps
unit registers (stall counter)           +70.4 ps             +37.4 ps
hold at FF, worst class                  +18.1 ps             +15.5 ps
global route, edges over (short)         148 (0)              117 (0)
router violations                        0                    0
flow's IR drop, VDD and VSS              2.72%, 2.91%         2.25%, 2.27%
=======================================  ===================  ===================

Synthesis at the new period does most of the work that run 016 asked for. The register read multiplexer, the
overflow slot, the stall counter and engine cycles 7 and 8, which run 016 put within 10 ps or below, keep
+37 ps or more in both runs. Only the interval read data stays short without lead in run 017, where the add
behind the bank select is still on the path.

With the ends in the macros, the worst read path into ``base_end_s7`` has the bank select, a 31-bit compare of
the low bits for the top bit and the bypass multiplexer. It gains 29.5 ps with lead and 14.9 ps without. The
macro pin of that path, ``u_engine_a.g_bank[3].g_lane[1]``, arrives 31.9 ps before its register, over the
30 ps that the specification allows a lead, so the interval macros' request of 26 ps came out 6 ps long here.

Run 018 passed the locked bench on its RTL (9 runs, ``bench_tap_rate_mps`` 749.63), equivalence of the routed
netlist with the RTL (``make equiv``, EQUIVALENT) and the sign-off's frozen check against run 014's view
(ports, pins, pin order and outline).

Run 017's flow drop on VSS, 2.91%, passed the 2.8% at which the plan strengthens the grid; run 018's did not.

The sign-off command then ran on run 018 with ``--only lock,design,frozen,slack,clocks,ir,power``, and every one
of those checks passed: setup +32.8 ps and hold +14.2 ps over both modes and all corners, 143.5 mW on the
workload, IR drop 1.34% on VDD and 1.36% on VSS, and the clocks check's 19 items. The timing checks took
40 and 47 minutes of that run.

Not done on these two runs: the chain span and clock-level checks (the flow kept none of the chains together
yet), spare cells (none placed), the lower lead of the flow table (SG-2), the full sign-off, and the own checks
other than equivalence and the frozen view.

Run 017's ``final.def`` has sha256 f7ddfe69aa1fbbb2 (rebuilt by ``make`` from commit 310265c, with the same
figures) and run 018's 48b6d5ab52500fd0. ``doc/layout_017.png`` and ``doc/layout_018.png`` show their routed
wiring and ``doc/layout_units_017.png`` and ``doc/layout_units_018.png`` their units, with the macros where run
011 has them.
