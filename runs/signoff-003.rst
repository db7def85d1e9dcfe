Sign-off of run 003
===================

The whole sign-off command ran once on the layout of run 003 (RTL of commit
16ca3e0, flow of commit d341806), from a checkout of commit 6a99588 with
``-D build`` pointing at a copy of that run's build folder and ``--record``.
It took about an hour on the shared machine, most of it in the timing
sessions. The figures it recorded are in ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   FAIL  structure    open: 1 net with drivers that can fight: scan_out[0]
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst scan_out_buffer_0/Y 0.3283 ns (at most 0.32)
                      fail slew/shift/SS: 1 pins over; worst scan_out_buffer_0/Y 0.3283 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL whitethroat (not signed off): 25 passed; failed: mutants, electrical; open: structure

All other checks passed: lock, design, placement, size, grid, equiv, bench,
crossings, coverage, macros, rtl, routing, gatesim, power, parasitics,
corners, constrained, sdc, exceptions and goals. Frozen, antenna, rebuilt,
levels and faults had nothing to judge, and record only wrote its figures.

.. code-block:: text

   figures: bench_tap_rate_mps=705.11 synth_cells=45735 die_area_um2=67020 core_area_um2=64670
   cell_area_um2=8267.1 power_mw=271.89 period_ns=0.709 setup_slack_ns=0.032357 hold_slack_ns=0.013132
   timed_endpoints=38263 exceptions=29 excepted_endpoints=10523

Causes
------

- The structure and slew misses have one cause. Scan stitching kept the net
  that synthesis had made for ``scan_out[0]`` when only ``scan_out[15]`` was
  left on it, so the DEF names the net of ``scan_out[15]`` after another
  port. The sign-off netlist then joins both ports to one net, and
  ``scan_out_buffer_0`` drives the two port loads, 8 ps over the slew limit.
  The flow's own netlist keeps the ports apart, and the scan shift
  simulation passes on it. The stitching now gives every scan output a net
  of its own name and joins the new cells to the supplies.
- The sampled mutants that survive are listed in the report. They need
  better tests, and the design stays as it is.

The rows for these misses are in ``signoff/pending``. The project's own
checks passed on the same layout: hold buffers 2.91% at every corner, SLVT
16.72%, clock insertion and skew within limits at every corner (core clock
339.7 ps and 59.6 ps at SS), the four-state reset check, the floorplan and
scan check, and the scan shift simulation through all 16 chains.
