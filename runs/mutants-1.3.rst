Mutant survivors of release 1.3
===============================

The mutant check of the sign-off command ran on the RTL and bench of commit fa02eb5 at ``whitethroat`` and at
``whitethroat_eco1`` (the patched copy that ``make eco-src`` writes from ``eco/*.patch``)::

   make mutants LEVEL=whitethroat BUILD_ROOT=<build> THREADS=2
   make mutants LEVEL=whitethroat_eco1 BUILD_ROOT=<build> THREADS=2

Both passed their bars with the same three survivors as the earlier runs of 1.3:

=================  ==============  ==============  ====================  ===========
level              all             control         survivors             mutant time
=================  ==============  ==============  ====================  ===========
whitethroat        28 of 30        19 of 20        3, 27 (all), 105      452 s
whitethroat_eco1   28 of 30        19 of 20        3, 27 (all), 105      415 s
=================  ==============  ==============  ====================  ===========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 452 s
           note: survivor 3 (all): rtl/tlc_registers.sv:71: u_registers.miss_b_count[28] stuck at 0 in
                 'miss_b_count == 32'hFFFF_FFFE', in the logic of u_registers.miss_b_full
           note: survivor 27 (all): rtl/tlc_range_classify.sv:36: u_engine_b.window_next_s7[14] inverted in
                 '~subtrahend[30:0]', in the logic of u_engine_b.g_source[1].u_classify.seq_start_lt_next
           note: survivor 105 (control): rtl/tlc_tap_fifo.sv:29: bit 2 of a constant inverted in
                 'tap_hold <= {tap_hold[TAP_HOLD-2:0], 1'b1};', in the logic of u_tapb_fifo.tap_hold
                 (Yosys's $mux, pin A, bit 2 of 4)

None of the three can be caught by a simulation within the specification, so the bench is unchanged. Each
survivor is told apart by a proof of the project instead, two of them by proofs added now.

Draw at the two levels
----------------------

Mutants 0 to 106 are the same changes at both levels, only the ECO copy moves survivor 3 from line 71 to
line 72 of the register block. The draws differ from mutant 107 on, where the ECO's event stall counter
enters the control draw. Every stored run of ``whitethroat`` in 1.2 and 1.3, and both runs above, gives
survivor 3 as survived. We found no run of ``whitethroat`` in which it was caught. Mutant 3 of
``whitethroat_i2`` is another change (a carry term of the range classifier at line 41), which the bench
catches, because the derivative's two intervals give another design to draw from. A verdict of mutant 3 at
the derivative is the likely source of the record of a caught mutant 3. A time-out under load would also count
as caught (hung), but no stored run shows it for this mutant.

Survivor 3: saturation compare of the tap B miss count
------------------------------------------------------

Bit 28 stuck at 0 in the compare keeps ``miss_b_full`` low, so MISS_B wraps to 0 after 0xFFFFFFFF instead of
holding. This changes a register read within the specification (Whitethroat-TLC interfaces, Registers, where
the miss counts saturate), but only after 2^32 - 1 misses of tap B without a clearing read, which no
simulation reaches. ``make check-saturation`` proves the saturation by induction, and its self-test is this
mutant. At both levels::

   SATURATION PASS: miss counts read over the ring saturate at 0xFFFFFFFF, proved by induction
   SATURATION SELFTEST PASS: the stuck bit in the tap B compare is not proved (status 1)

At ``whitethroat_eco1`` the event stall count's proof and self-test passed as well.

Survivor 27: bit 14 of the next window in engine B's seq_start_lt_next
-----------------------------------------------------------------------

The engine loads ``seq_start_s7``, ``seq_end_s7`` and ``window_next_s7`` together in cycle 7, with the next
window equal to the segment end less 2^30, and the merge registers the compare only in the cycle after such a
load. The segment start therefore lies 2^30 - length after the next window, with a 16-bit length, so the
compare is always 0. Flipping bit 14 moves the difference by 2^14 and leaves it below 2^31. The mutant is
hidden at the ports.

Until now this rested on reasoning and an enumeration (release 1.1). ``make check-window-next`` now proves it
on the classifier and a copy with the fault, with every input free and the operands formed as the engine forms
them, for the bit flipped in the generate term, in the propagate term and in both. Its self-test flips bit 30,
which makes the compare 1 for any nonzero length::

   WINDOW NEXT PASS: survivor 27, flipped in generate, leaves the start against the next window at 0 ...
   WINDOW NEXT PASS: survivor 27, flipped in propagate, leaves the start against the next window at 0 ...
   WINDOW NEXT PASS: survivor 27, flipped in both terms, leaves the start against the next window at 0 ...
   WINDOW NEXT SELFTEST PASS: bit 30 of the next window flipped is caught, failed assertion ... miter.sv:82

The project's check that tells the mutant apart is ``make check-compare``, which holds every compare to
modular subtraction for all operands. It passed at both levels in 46 to 59 s, and its self-test passed. A
copy with bit 14 flipped in this one compare only, made outside the project, fails its ``four_b`` task at the
``seq_start_lt_next`` assertion. The link from the engine's registers to the proof's operands is read from
the engine's RTL, not proved.

Survivor 105: tap B's reset shift register out of reset
--------------------------------------------------------

The mutant makes ``tap_hold`` 0100 instead of 0000 outside reset, so the tap side of FIFO B clears its write
pointer, its Gray copy and its accept pointer at the second edge of its synchronized reset, not at the fifth,
which is edge D + 1 with D = 4 (Whitethroat-TLC specification, Resets, Assertion and release). From the fifth
edge on, both copies are equal. In between, ready is low and nothing is written in either copy, so the only
reader of the early cleared pointers is the core side's write-pointer synchronizer. The mutant is hidden at the
ports for two reasons:

- The write-pointer synchronizer has three stages, as many as the core reset synchronizer of the same raw
  reset, and the tap side changes its pointer only after the raw reset has fallen. The changed pointer
  therefore reaches ``not_empty`` no earlier than the core reset, which gates it and then holds the
  synchronizer. It would show only with a core reset chain one edge late (metastable) and four tap edges
  before the first core edge, which needs 3 tap periods to fit in one core period.
- At the specified clocks the mutant still keeps the rule that the other side holds its synchronizer in
  reset first. Its clear comes at least 3 tap periods (3.33 ns) after the raw reset falls, and the core side
  is in reset at most 4 core edges (2.84 ns) after it falls.

The bench's reset sweep, with tap B's reset at each tenth of a tap period, did not see it, as expected. We
also ran the FIFO and a copy with the mutant side by side outside the project, behind the top's reset
synchronizers and with each chain seeing the raw reset up to 40 ps late. Eight seeds of 2 ms at the specified
periods gave about 170,000 tap resets and 112,000 core resets with random gaps and overlaps, and no
difference at ready, ``not_empty``, the read data or the macro's write and read ports. Tap periods down to
0.6 ns gave none either. A copy whose tap side never clears was caught at 374 ns. This is reasoning and
sampling, not a proof of port equality.

``make check-reset-delay`` now tells the mutant apart. It proves by induction on the FIFO alone, with both
clocks and resets free, that each side clears its pointers after exactly 4 tap or 8 core edges of its
reset, and that D edges of reset raise the clear from any power-up state. Its self-test is the mutant, which
fails both the proof and a bounded run on the clear alone. At both levels::

   RESET DELAY PASS: each side of a tap FIFO clears its pointers after exactly 4 tap or 8 core edges of its
                     reset, proved by induction
   RESET DELAY SELFTEST PASS: the tap-side clear after one edge fails prove, ... delay.sv:90 step 1
   RESET DELAY SELFTEST PASS: the tap-side clear after one edge fails clear, ... delay.sv:68 step 3

Not done
--------

- The two new proofs and their self-tests are targets of ``scripts/formal.mk`` only. ``make signoff``,
  ``make own-checks`` and ``make selftest`` do not run them yet.
- Port equality under survivor 105 is not proved, and the side-by-side simulation is not kept in the
  project.
- The mutant runs above used the bench as it stands. No bench change was made, so neither
  ``make bench-compare`` nor ``make bench-compare-eco`` was run again.
