Sign-off of release 1.1 from a clean checkout, commit 8b745b9
=============================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 8b745b9 with an empty build
folder. Synthesis gave 36,770 cells and the flow rebuilt run 011 (``final.def`` sha256 7b52ce408a810296). The
whole target took 83 minutes, the sign-off command about 75 of them. The wire length and the power move by
design in 1.1, so this first passing run wrote ``runs/signoff.csv`` again with ``--record``, and ``record`` had
nothing to compare.

Verdict
-------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           drop/VDD 0.93486 % (at most 3), drop/VSS 1.3427 %
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       19 of 19 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      all 93.333 % (at least 85), 28 of 30; control 95 % (at least 70), 19 of 20
   PASS  goals        power_mw 139.44 (at most 180), cell_area_um2 7873.7 (at most 8000),
                      die_area_um2 65839 (at most 67019 and 67020), bench_tap_rate_mps 705.22
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whitethroat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, placement, size, structure, design, grid, crossings, lvs, coverage, routing,
parasitics, electrical, corners, macros, exceptions, constrained, sdc, drc) passed. The own checks all
passed::

   HOLD BUFFERS PASS: 4.37% of standard-cell area at fast, shift (limit 6.0%), worst hold slack 14.2 ps
   VT SHARE PASS: SLVT 20.57% of cells (limit 28%), 18.02% of area
   CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
   RESET XCHECK PASS: control outputs known and idle, 116 clock gate enables known
   FLOORPLAN CHECK PASS: utilization, outline, keep-outs, macro orientation, pin sides, 16 scan chains, ...
   SCAN PASS: 16 chains, longest 617 flops, 1298 cycles, every clock gate open
   SATURATION PASS: miss counts read over the ring saturate at 0xFFFFFFFF, proved by induction
   MACRO CLOCK PASS: every gated clock pin pulsed on exactly the enabled edges (537987 rising edges,
                     159740 enabled, 159740 pulses)
   HOLD REPORT PASS: 4.37% of standard-cell area (limit 6.0%), worst hold slack +15.1 ps, 5489 cells classed

The bench's nine runs took 19.7 s of simulation (``rtl_simulation_s``), within the 40 s budget.

Slack by mode and corner
------------------------

=====  ======  ============  ===========
mode   corner  setup WNS     hold WNS
=====  ======  ============  ===========
func   SS      +31.2 ps      +42.3 ps
func   TT      +145.8 ps     +29.5 ps
func   FF      +197.8 ps     +16.4 ps
shift  SS      +4,512.6 ps   +40.6 ps
shift  TT      +4,626.4 ps   +27.1 ps
shift  FF      +4,688.2 ps   +15.1 ps
=====  ======  ============  ===========

Release bars
------------

``signoff run signoff/whitethroat.toml -D build=build -j 4 --release`` ran on the same build from commit
d30d861, which adds the generated reports and the recorded figures to 8b745b9::

   SIGNOFF PASS whitethroat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Power on the workload run
-------------------------

.. include:: ../doc/power_groups.rst

The 54.4 mW of macro estimates are the requirements' per-macro figures, which sign-off adds to the Liberty
power. The gates cut the macros' Liberty power from 179.4 mW in 1.0 to 56.4 mW and the flops' from 18.1 to
9.2 mW, for 2.1 mW in the gates themselves.

Before and after
----------------

==========================  ====================  ====================
figure                      1.0, 1096b7a          1.1, 8b745b9
==========================  ====================  ====================
power, workload run         273.6 mW              139.4 mW
standard-cell area          8,363.6 um2           7,873.7 um2
die                         67,020 um2            65,839 um2
setup WNS at SS, func       +32.7 ps              +31.2 ps
hold WNS at FF, func/shift  +14.0 / +14.0 ps      +16.4 / +15.1 ps
IR drop VDD / VSS           2.75 / 2.02%          0.93 / 1.34%
wire length                 815,863 um            800,602 um
mutants all / control       90 / 90%              93.3 / 95%
bench simulation            30.2 s                19.7 s
==========================  ====================  ====================

Survivors and notes
-------------------

- Mutant survivor 3 (all): bit 28 of the tap B miss count stuck at 0 in the saturation compare. It needs 2^32
  misses, and the own saturation proof tells it apart.
- Mutant survivor 27 (all): bit 14 of ``window_next_s7`` inverted in engine B's ``seq_start_lt_next``
  compare. The window bound is always 2^30 less the length past the sequence start, so the compare's operands
  differ by 2^30 - 65,535 to 2^30 and the compare is always 0. No bench run can tell the mutant apart. This was
  found by reasoning and an enumeration over every length, not by a proof in the project.
- The false path inside ``core_clk`` at func.sdc:41 rests on the equivalence proof with ``scan_en`` at 0, as in
  1.0.
- The macro views are typical only, so the power and drop figures are estimates.
