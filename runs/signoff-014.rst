Sign-off of both ECO levels from a clean checkout, commit 18f5ad1
==================================================================

``make signoff RECORD_LEVELS="whitethroat_eco1 whitethroat_i2_eco1" THREADS=8`` ran from a fresh clone of
commit 18f5ad1 with an empty build folder. At each ECO level it rebuilt the base, synthesized the patched RTL,
spliced it and ran the ECO stage to GDS, then ran the whole sign-off command and the own checks. The bases
came out byte for byte as released (run 011, ``final.def`` sha256 7b52ce408a810296, and run 013,
d254d63771a06d07), and the ECO layouts are run 014 (ad2ce3ef1c7e85ee) and run 015 (4317d7a784c9c6f7). The
whole call took 99 minutes, 55 of them at ``whitethroat_eco1``. While the second level ran, the checkout was
moved on to commit f8560b5, whose changes (the flow gate's spare flops, a CI self-test and documents) touch no
input of the sign-off command or of the own checks that followed.

Both runs were the configurations' first passes, so each wrote its 14 figures into ``runs/signoff.csv`` with
``--record``, and ``record`` had nothing to compare.

Verdict
-------

.. code-block:: text

   whitethroat_eco1
   PASS  frozen       ports, pins, pin_order, outline and placement: 0 changes; 435 removed cells listed
   PASS  equiv        9945 of 9945 registers' next states, 140 of 140 outputs, 4820 macro inputs
   PASS  goals        cells_moved 0 (at most 0), cells_removed 435 (at most 435), power_mw 139.46 (at most 180),
                      cell_area_um2 7946.2 (at most 8000), die_area_um2 65839 (65838 to 65839)
   PASS  mutants      all 93.333 % (at least 85), 28 of 30; control 95 % (at least 70), 19 of 20
   PASS  ir           drop/VDD 0.93486 %, drop/VSS 1.343 % (at most 3)
   SIGNOFF PASS whitethroat_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   whitethroat_i2_eco1
   PASS  frozen       ports, pins, pin_order, outline and placement: 0 changes; 458 removed cells listed
   PASS  equiv        8862 of 8862 registers' next states, 140 of 140 outputs, 3708 macro inputs
   PASS  goals        cells_moved 0, cells_removed 458 (at most 458), power_mw 109.89 (at most 125),
                      cell_area_um2 6236.2 (at most 6500), die_area_um2 45395 (45394 to 45395)
   PASS  ir           drop/VDD 1.3839 %, drop/VSS 1.1946 % (at most 3)
   SIGNOFF PASS whitethroat_i2_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, placement, size, structure, grid, crossings, design, lvs, rtl, routing, coverage,
bench, macros, power, gatesim, drc, parasitics, electrical, slack, corners, constrained, clocks, sdc,
exceptions) passed at both levels. The structure and equivalence checks needed no entry for the spare cells.
The own checks all passed at both levels::

   HOLD BUFFERS PASS: 4.36% of standard-cell area at fast, shift (limit 6.0%), worst hold slack 14.2 ps
   VT SHARE PASS: SLVT 20.48% of cells (limit 28%), 17.96% of area
   CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
   RESET XCHECK PASS: control outputs known and idle, 117 clock gate enables known
   FLOORPLAN CHECK PASS: ..., 16 scan chains, 308 spare cells tied and unloaded, ...
   SCAN PASS: 16 chains, longest 650 flops, 1364 cycles, every clock gate open
   SATURATION PASS: the event stall count read over the ring saturates at 0xFFFFFFFF, proved by induction
   MACRO CLOCK PASS: every gated clock pin pulsed on exactly the enabled edges
   BASE PASS: build/whitethroat/flow/final.def has sha256 7b52ce408a81..., the released whitethroat
   STALL TRAIL PASS: a read of EVENT_STALLS in cycle c returns the port stalls from the previous clear's
     cycle less one to cycle c - 2, proved by induction
   (whitethroat_i2_eco1: hold buffers 4.18%, SLVT 10.27%, 109 gate enables, 198 spare cells,
    longest chain 582 flops, BASE PASS on d254d63771a0...)

Mutants
-------

At ``whitethroat_eco1`` the survivors are 3 (the tap B miss count's saturation compare), 27 (bit 14 of engine
B's next window in a classifier compare, as in 1.1) and control 105 (the tap side of tap B's FIFO clearing at
the second edge of its reset instead of the fifth). At ``whitethroat_i2_eco1`` they are 1, 30 and control 102,
the derivative's survivors of 1.2. None changes a port within the specification in a simulation, and each is
told apart by a proof: ``make check-saturation``, ``make check-window-next``, ``make check-reset-delay``,
``make check-ring-hold`` and ``make check-compare`` (``runs/mutants-1.3.rst``). The proofs of 27 and 105 were
written after this run and pass at all four levels.

Release bars
------------

``signoff run signoff/whitethroat_i2_eco1.toml --release`` ran on the same build from commit 3e85c4f, which
holds the recorded figures, and gave SIGNOFF PASS in 36 minutes::

   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS whitethroat_i2_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/whitethroat_eco1.toml --release`` then ran on the same build, from a checkout at
commit adf36ca, whose sign-off inputs (configurations, constraints, RTL, patches, bench, levels and flow) are
those of 18f5ad1, and gave SIGNOFF PASS in 47 minutes::

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS whitethroat_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the recorded ones (power 139.46 mW, cell area 7,946.2 um2, setup +31.2 ps, hold +15.1 ps).
The views were built and compared on the same build after the sign-off (integration notes).
