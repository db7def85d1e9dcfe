Sign-off of both ECO levels and the speed grade from a clean checkout, commit f5192a5
=====================================================================================

``make signoff THREADS=8 RECORD_LEVELS=whitethroat_1500`` ran from a fresh clone of commit f5192a5 with an
empty build folder. It rebuilt both bases byte for byte (run 011, ``final.def`` sha256 7b52ce408a810296, and
run 013, d254d63771a06d07), made both ECO layouts byte for byte as released (run 014, ad2ce3ef1c7e85ee, and
run 015, 4317d7a784c9c6f7), built the speed grade to GDS (run 019, 6d69ef37b01ed1be), and ran the whole
sign-off command and the own checks at the three levels, in 2 hours 40 minutes.

Verdict
-------

.. code-block:: text

   whitethroat_eco1     SIGNOFF PASS: 30 passed (record 16 of 16); not applicable: antenna, rebuilt, levels, faults
   whitethroat_i2_eco1  SIGNOFF PASS: 30 passed (record 16 of 16); not applicable: antenna, rebuilt, levels, faults
   whitethroat_1500     SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   whitethroat_1500
   figures: bench_tap_rate_mps=749.63 synth_cells=36086 die_area_um2=65839 core_area_um2=63510
            cell_area_um2=7791.3 wire_length_um=7.9862e+05 power_mw=143.81 period_ns=0.667
            setup_slack_ns=0.038974 hold_slack_ns=0.013681 timed_endpoints=39773 exceptions=29
            excepted_endpoints=10557 max_delays_ns=15.778

The speed grade's run was its configuration's first pass, so it wrote its 14 figures into
``runs/signoff.csv`` with ``--record``, and ``record`` had nothing to compare. Its frozen check kept ports,
pins, pin order and outline against ``speed/outline.def`` (4 of 4), its goals passed (power 143.8 of 180 mW,
cell area 7,791.3 of 8,500 um2, die 65,839 um2), its mutants were 27 of 30 and 19 of 20 with survivors 3, 24,
27 and control 105 (``runs/mutants-1.4.rst``), and its coverage 100% of lines.

=====================  ========  =========  ========  =========
speed grade, slack     setup     hold       setup     hold
                       func      func       shift     shift
=====================  ========  =========  ========  =========
SS                     +39.0 ps  +39.2 ps   +4.57 ns  +39.2 ps
TT                     +127.2    +27.8      +4.66 ns  +27.8
FF                     +169.8    +13.7      +4.72 ns  +13.7
=====================  ========  =========  ========  =========

Static drop at sign-off: 0.97% on VDD and 1.39% on VSS.

Own checks
----------

At both ECO levels every own check passed, with the base check on the rebuilt bases. At the speed grade:

.. code-block:: text

   HOLD BUFFERS PASS: 3.76% of standard-cell area at every corner and mode (limit 6.0%)
   VT SHARE PASS: SLVT 20.89% of cells (limit 28%), 19.40% of area
   CLOCK TREE FAIL: slow, 1 misses  (and at typical and fast)
     clock_tree: MISS core_clk register clock gates hang at 2 levels (8: 888, 9: 82), not one
   RESET XCHECK PASS: control outputs known and idle, 117 clock gate enables known
   FLOORPLAN CHECK PASS: ..., 16 scan chains, 308 spare cells tied and unloaded, ...
   SCAN PASS: 16 chains, longest 619 flops, 1302 cycles, every clock gate open
   SATURATION PASS (miss counts and the event stall count), RING HOLD PASS, COMPARE PASS, WINDOW NEXT PASS,
   RESET DELAY PASS, MACRO CLOCK PASS, STALL TRAIL PASS
   OUTLINE PASS: speed/outline.def is the view of build/whitethroat_eco1/flow/final.def
   SYNC CHAINS PASS: slow, 40 chains found and timed, every span within 20.0 um

The clock tree check fails on the one-level rule alone; insertion and skew pass at every corner (core clock
359.8 ps and 42.3 ps at SS). The miss stands in ``signoff/pending``.

Two steps of the make call did not run as they should at commit f5192a5, and were run on the same build from
commit 3b20208, which mends them and changes no input of the sign-off command:

- ``make own-checks`` did not include ``check-interval-word`` at the speed grade, because the Makefile set
  ``SPEED_LEVELS`` below the rule. It then gave INTERVAL WORD PASS.
- The hold-buffer report of the speed grade stopped on a missing crossings list, so ``make signoff`` ended with
  status 1. It then gave HOLD REPORT PASS with 3.76% (``doc/hold_buffers_1500.rst``). Its worst hold, -0.8 ps at
  5 ``evt_tready`` endpoints at FF in func, is lower than the sign-off's +13.7 ps (``runs/019-speed-grade-layout.rst``).

The release bars (``--release``) were not run on this build, because the clock tree check's miss leaves the
speed grade short of release.
