Sign-off of the speed grade's run 023
=====================================

``make LEVEL=whitethroat_1500 signoff-level RECORD_LEVELS=whitethroat_1500 THREADS=8`` at commit 8653c46, after
``make LEVEL=whitethroat_1500 flow-clean``, laid the speed grade out (run 023, ``final.def`` sha256 6f05f0f7dfb98b3b) and ran
the whole sign-off command, then the own checks, the hold report and the power report
(``runs/023-speed-grade-tree.rst``). The run renewed the level's 14 figures in ``runs/signoff.csv`` with
``--record``, so ``record`` had nothing to compare.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS whitethroat_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order and outline against ``outline/whitethroat.def`` (4 of 4), the goals
passed (power, cell area, die and rate), and the bench passed 16 of 16.

==================  =======================  =======================
slack (ps)          run 022                  run 023
==================  =======================  =======================
setup SS / TT / FF  +38.7 / +121.1 / +162.2  +37.8 / +119.7 / +159.5
hold func SS/TT/FF  +40.8 / +26.0 / +14.8    +44.1 / +29.5 / +17.4
hold shift FF       +13.9                    +16.0
==================  =======================  =======================

The worst hold at FF in func is on a write address of ``u_tapa_fifo``'s first macro, and in shift on a scan
input of ``u_tapb_fifo``. Shift setup is above 4.5 ns at every corner.

=====================  ================  ================
other figures          run 022           run 023
=====================  ================  ================
static IR, VDD / VSS   1.01 / 1.66%      0.90 / 1.04%
power, workload run    143.7 mW          143.4 mW
cell area              7,869.6 um2       7,812.1 um2
die                    65,839 um2        65,839 um2
rate per tap           749.63 M/s        749.63 M/s
coverage, mutants      100%, 90.0/95%    100%, 90.0/95%
=====================  ================  ================

The mutant survivors are those of run 022, 4, 24 and 27 and control 105, each told apart by a proof or the
macro clock check (``runs/mutants-1.5.rst``).

Own checks
----------

Every own check passed but the clock tree check: hold buffers (4.82% of the cell area), Vt share (SLVT 21.26% of
the cells), reset X, floorplan (308 spare cells tied and unloaded), scan (16 chains), the saturation, ring hold,
compare, window, reset delay, stall trail and interval word proofs, the macro clock check, and the chain report
(40 chains, every span within 2.4 um). The hold report, one timing session a corner on the sign-off's
extraction, gives +17.2 ps in func and +16.0 ps in shift as its worst hold at FF.

The clock tree check passes on insertion and skew at every corner and fails on its one-level rule, which stays
in ``signoff/pending``:

.. code-block:: text

   clock_tree: core_clk  9216 registers  335.6 ..  369.8 ps, mean  353.2; 42 macro pins; insertion  369.8 ps, skew  39.1 ps
   clock_tree: MISS core_clk register clock gates hang at 2 levels (9: 1014, 10: 12), not one
   CLOCK TREE FAIL: slow, 1 misses

Not run: the release bars (``--release``). The speed grade is not released while its clock tree check fails.
