Sign-off of release 1.5, runs 020 to 022
========================================

Each level ran ``make LEVEL=LEVEL signoff-level RECORD_LEVELS=LEVEL THREADS=8`` in turn on the build in which
its layout was made (``runs/020-release-1.5-layouts.rst``), from the sources of commit ac40ac2 (the sign-off
configurations, RTL, bench and constraints have not changed since). Each was its configuration's first run on
the new layout, so each wrote its 14 figures into ``runs/signoff.csv`` with ``--record``, and ``record`` had
nothing to compare.

Verdict
-------

.. code-block:: text

   whitethroat       SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   whitethroat_i2    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   whitethroat_1500  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order and outline against the committed view at each level (4 of 4),
the goals passed (power, cell area, die and rate), and the bench passed 16 of 16 with the ring reset case in
its ``reset_sweep`` run. The mutants are in ``runs/mutants-1.5.rst``.

==================  =======================  =======================  =======================
slack, func (ps)    whitethroat              whitethroat_i2           whitethroat_1500
==================  =======================  =======================  =======================
setup SS / TT / FF  +27.7 / +146.7 / +195.0  +35.2 / +149.1 / +194.2  +38.7 / +121.1 / +162.2
hold SS / TT / FF   +44.1 / +28.4 / +13.7    +44.8 / +30.4 / +13.1    +40.8 / +26.0 / +14.8
==================  =======================  =======================  =======================

At ``whitethroat`` and ``whitethroat_i2`` the shift mode's hold equals func's within 1 ps at every corner.
At the speed grade it is +27.8, +20.6 and +13.9 ps. Shift setup is above 4.4 ns everywhere.

=====================  ================  ================  ================
other figures          whitethroat       whitethroat_i2    whitethroat_1500
=====================  ================  ================  ================
static IR, VDD / VSS   1.18 / 0.98%      1.20 / 1.19%      1.01 / 1.66%
power, workload run    138.5 mW          110.0 mW          143.7 mW
cell area              7,923.5 um2       6,188.2 um2       7,869.6 um2
die                    65,839 um2        45,395 um2        65,839 um2
rate per tap           705.22 M/s        705.22 M/s        749.63 M/s
coverage, mutants      100%, 93.3/95%    100%, 93.3/95%    100%, 90.0/95%
=====================  ================  ================  ================

Own checks
----------

At ``whitethroat`` and ``whitethroat_i2`` every own check passed: hold buffers (5.10% and 3.78% of the cell
area), Vt share (SLVT 19.47% and 12.82%), clock tree, reset X, floorplan (308 and 198 spare cells tied and
unloaded), scan (16 chains), the saturation, ring hold, compare, window, reset delay and stall trail proofs, the
macro clock check, and the chain report (40 chains each, every span within 20 um). The hold report gave
+13.8 ps and +13.7 ps at FF with the sign-off's extraction.

At the speed grade every own check passed but the clock tree check, which fails at SS on the core clock's
insertion (383.5 ps against 380 ps) and at every corner on its one-level rule (register gates at three
levels). Both stand in ``signoff/pending``. Its hold buffers take 5.68% of the cell area, SLVT 21.34% of the
cells, and every chain spans at most 2.4 um. The interval word proof passed. The hold report, one timing
session a corner on the sign-off's extraction, gives +4.0 ps as its worst hold at FF, on the ``evt_tready``
paths, where the sign-off gives +14.8 ps in func; the cause of the gap is not settled.

.. code-block:: text

   CLOCK TREE FAIL: slow, 2 misses
     clock_tree: MISS core_clk insertion 383.5 ps is over 380 ps at slow
     clock_tree: MISS core_clk register clock gates hang at 3 levels (9: 16, 10: 576, 11: 434), not one

Not run: the release bars (``--release``) at any level, since the three whole sign-off runs, one at a time,
took the session. One ``--release`` run at ``whitethroat`` was started from commit b605657 and stopped after
22 minutes, before its timing and clock checks, so that the session could end between runs; it gave no verdict. A clean-checkout ``make signoff`` was not run either. In its place, ``.ci/run`` on a clean
clone of commit aaf4a4e with an empty HOME gave CI PASS at all three levels in 19.9 minutes, and routed each
layout byte for byte as runs 020 to 022.
