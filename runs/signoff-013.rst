Sign-off of both levels from a clean checkout, commit 67e5042
=============================================================

``make signoff LEVELS="whitethroat_i2 whitethroat" RECORD_LEVELS=whitethroat_i2 THREADS=8`` ran from a fresh
clone of commit 67e5042 with an empty build folder, the derivative first. Synthesis gave 28,340 cells and the
flow rebuilt run 013 (``final.def`` sha256 d254d63771a06d07). The derivative's level took 43 minutes, the
sign-off command 37 of them. This was its first passing run, so it wrote the derivative's figures into
``runs/signoff.csv`` with ``--record`` and ``record`` had nothing to compare. ``whitethroat``'s figures there
stay those of 1.1.

Verdict
-------

.. code-block:: text

   PASS  ir           drop/VDD 1.3839 % (at most 3), drop/VSS 1.1946 %
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      all 93.333 % (at least 85), 28 of 30; control 95 % (at least 70), 19 of 20
   PASS  goals        bench_tap_rate_mps 705.22 (at least 705), power_mw 109.86 (at most 125),
                      cell_area_um2 6177.9 (at most 6500), die_area_um2 45395 (at most 45395)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whitethroat_i2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, placement, size, structure, grid, design, lvs, equiv, crossings, rtl, coverage,
routing, power, macros, drc, parasitics, electrical, corners, clocks, constrained, exceptions, sdc) passed. The
own checks all passed::

   HOLD BUFFERS PASS: 4.19% of standard-cell area at fast, func (limit 6.0%), worst hold slack 15.1 ps
   VT SHARE PASS: SLVT 10.20% of cells (limit 28%), 9.05% of area
   CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
   RESET XCHECK PASS: control outputs known and idle, 108 clock gate enables known
   FLOORPLAN CHECK PASS: utilization, outline, keep-outs, macro orientation, pin sides, 16 scan chains, ...
   SCAN PASS: 16 chains, longest 550 flops, 1164 cycles, every clock gate open
   SATURATION PASS: miss counts read over the ring saturate at 0xFFFFFFFF, proved by induction
   MACRO CLOCK PASS: 40 macro ports, every gated clock pin pulsed on exactly the enabled edges
   HOLD REPORT PASS: 4.19% of standard-cell area (limit 6.0%), worst hold slack +14.0 ps, 4073 cells classed
   POWER GROUPS: 109.9 mW in all, 71.5 mW from Liberty

The bench's nine runs took 7.9 s of simulation (``rtl_simulation_s``), within the 40 s budget.

Slack by mode and corner
------------------------

=====  ======  ============  ===========
mode   corner  setup WNS     hold WNS
=====  ======  ============  ===========
func   SS      +38.1 ps      +47.5 ps
func   TT      +144.1 ps     +31.5 ps
func   FF      +191.4 ps     +13.5 ps
shift  SS      +4,569.9 ps   +33.9 ps
shift  TT      +4,669.0 ps   +24.2 ps
shift  FF      +4,725.0 ps   +13.5 ps
=====  ======  ============  ===========

Figures
-------

=================================  ============================  ============================
figure                             whitethroat_i2, run 013       whitethroat, run 011 (1.1)
=================================  ============================  ============================
power on the workload run          109.9 mW (goal 125)           139.4 mW (goal 180)
standard-cell area                 6,177.9 um2 (goal 6,500)      7,873.7 um2 (goal 8,000)
die                                299.16 x 151.74 um, 45,395    360.72 x 182.52 um, 65,839
                                   um2 (goal 45,395)             um2
static IR drop, sign-off           1.38% VDD, 1.19% VSS          0.93% VDD, 1.34% VSS
static IR drop, the flow's own     1.97% VDD, 1.84% VSS          2.59% VDD, 2.48% VSS
core_clk insertion at SS, TT, FF   301.8, 230.6, 191.3 ps        362.6, 277.0, 230.0 ps
core_clk skew at SS, TT, FF        37.0, 29.5, 25.8 ps           46.0, 36.0, 30.5 ps
tap insertion at SS (A, B)         185.1, 185.6 ps               246.2, 225.2 ps
hold buffers and delay cells       4.19%                         4.37%
SLVT                               10.20% of cells               20.57% of cells
cells after layout                 37,362 placed                 50,676
=================================  ============================  ============================

The power is an estimate on the kit's macro views, whose sign-off estimates of 2.0 mW a 256x128 macro and
0.8 mW a smaller one add 38.4 mW (``doc/power_groups_i2.rst``). The flow's own drop is that of its final
report at its default activity, 12.4 mV on VDD and 11.6 mV on VSS of 0.63 V at SS.

Mutants
-------

Two of the 30 drawn over all modules and one of the 20 in control logic survive, within the bars, the same
counts as ``whitethroat``'s:

- 1: the gate enable of the ring node's payload byte 3 stuck at receiving, so the gate opens whenever the byte
  count is 3.
- 30: bit 27 of the range classifier's carry tree for the window compare stuck at 1. A test with the range
  lowest in its list did not catch it, and we expect it to be hidden when the range is the second, where the
  trim sets the start to the window. Not proved.
- 101 (control): the reset of tap B's write pointer synchronizer stuck off. The stages flush during any reset
  of the specified minimum length.

After the run, ``make check-mutant-hidden`` compared survivors 1 and 101 with their modules by induction on a
miter (the original and a copy with the one fault, from the same state, with the same inputs). Three of its
six claims hold and three fail::

   MUTANT PROOF FAIL: mutant 1 leaves every ring node port equal: counterexample, ... step 1
   MUTANT PROOF FAIL: mutant 1 holds payload byte 3 while a request is outstanding: counterexample, ... step 15
   MUTANT PROOF PASS: mutant 1 leaves every ring node port equal but payload byte 3, which is equal while a
                      table request is outstanding
   MUTANT PROOF PASS: mutant 101 in the stages after the first leaves every tap FIFO port equal
   MUTANT PROOF FAIL: mutant 101 in every stage leaves every tap FIFO port equal for any two clocks:
                      counterexample, ... step 16
   MUTANT PROOF PASS: mutant 101 in every stage leaves every tap FIFO port equal with a core edge in every
                      tap cycle

So our argument for survivor 1 was wrong. A request of three bytes whose opcode needs fewer (READ_COUNTERS,
READ_REG or an unknown opcode) ends with the byte count at 3, and the mutant then loads ring data into byte 3 at
every ring edge while the node is busy, which breaks the rule that the request stays unchanged until the core
has taken it. The core reads byte 3 only for the four table requests, whose frames pass byte 4 and load byte 3
again, so the mutant stays hidden at the block's ports. That last step rests on reading the bridge's RTL, not on
a proof. The project's own ring hold proof (``make check-ring-hold``) now asserts the rule on the node, and it
fails on survivor 1 with a counterexample at step 15, so that check tells the mutant apart as the saturation
proof does survivor 3 of ``whitethroat``.

Survivor 101 is hidden as its report line reads (the stages after the first never reset), for any two clocks.
If every stage lost its reset, it would be hidden only while a core edge falls in every tap cycle, which the
specified periods (709 and 1,111 ps) give. With free clocks, the tap side can leave reset and write before the
core side has, and ``not_empty`` then differs. Metastability is not modelled, and the proofs use a FIFO macro
model that reads zero, so they compare the macro's inputs, not its data. Each proof's self-test gives it a fault
that changes a port, and the proof fails on it.

Survivor 30 is not proved hidden. By the carry tree, the stuck bit changes ``start_lt_window_next`` only
where bit 27 of the range start is 0 and that of the new window is 1, bits 28 to 30 of the two agree, and the
start's low 27 bits are at least the window's, so for a start at most 2^27 before the new window, which the
mutant then reads as not before it. A sampled comparison of 200,000 operand pairs with the mutated function
agreed with that condition, which is reasoning and sampling, not a proof. A bench test would need tap A's window
to pass a stored range's start across such a boundary with that range in the first source, and the bench may
not change after release 1.2. The project's own compare proof (``make check-compare``) now proves every
comparison of the classifier equal to modular subtraction for all operands, and fails on survivor 30 placed in
``start_lt_window_next`` alone, so that check tells it apart. Its self-tests are survivor 30 in every compare
and ``whitethroat``'s survivor 27 of 1.1 (bit 14 of the inverted subtrahend), and both fail it.

whitethroat in the same make call
---------------------------------

The make call then built ``whitethroat`` from the same checkout. The flow gave run 011's ``final.def`` again
(sha256 7b52ce408a810296), and its level took about 55 minutes::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS whitethroat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared its figures with those of 1.1 in ``runs/signoff.csv`` and found them within 2%. Every own
check passed with the figures of 1.1 (hold buffers 4.37%, SLVT 20.57%, 116 gate enables, 48 macro ports, 16
chains of at most 617 flops, hold report +15.1 ps, power 139.4 mW), so the make call ended with status 0.

Release bars of the derivative
------------------------------

``signoff run signoff/whitethroat_i2.toml -D build=build/whitethroat_i2 --release`` ran on the same build from
commit 0ba3c46, which adds only documents, records and the derivative's recorded figures, in 38 minutes::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS whitethroat_i2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release bars of whitethroat
---------------------------

``signoff run signoff/whitethroat.toml -D build=build/whitethroat --release`` ran on the same build from commit
44874fa, which adds only documents and records to 0ba3c46, in 56 minutes::

   PASS  record       16 of 16 items passed
   figures: bench_tap_rate_mps=705.22 synth_cells=36770 die_area_um2=65839 core_area_um2=63510 cell_area_um2=7873.7
            wire_length_um=8.006e+05 power_mw=139.44 period_ns=0.709 setup_slack_ns=0.031224 hold_slack_ns=0.015129
   SIGNOFF PASS whitethroat: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With both levels' release bars passed on the build of 67e5042, release 1.2 is signed off.
