Mutant survivors of release 1.5
===============================

The mutant check of the sign-off command ran at each level in ``make signoff-level`` of runs 020 to 022
(``runs/signoff-020.rst``). Every level passed its bars (85% of all mutants, 70% of the control mutants), with the survivors of the earlier
releases on the same lines, renumbered where the draw changed with the RTL:

================  ================  ==============  ======================
level             all               control         survivors
================  ================  ==============  ======================
whitethroat       28 of 30 (93.3%)  19 of 20 (95%)  4, 27, control 105
whitethroat_i2    28 of 30 (93.3%)  19 of 20 (95%)  1, 30, control 102
whitethroat_1500  27 of 30 (90.0%)  19 of 20 (95%)  4, 24, 27, control 105
================  ================  ==============  ======================

- Survivor 4 of ``whitethroat`` and the speed grade is survivor 3 of releases 1.3 and 1.4: bit 28 of
  ``miss_b_count`` stuck at 0 in the compare against 0xFFFF_FFFE, which only 2^32 misses reach. ``make check-saturation`` proves the
  saturating count for every value by induction.
- Survivor 27 inverts one bit of the window compare's subtrahend. ``make check-window-next`` proves that the
  flip leaves the compare's result at 0 for every start and 16-bit length, so no input within the
  specification shows it, and ``make check-compare`` proves every compare against modular subtraction.
- Control survivor 105 lengthens the tap FIFO's reset hold by one bit of a constant; ``make check-reset-delay``
  proves the exact hold of 4 tap or 8 core edges.
- Survivor 24 of the speed grade inverts the gated clock at the pin of one interval SRAM, as in release 1.4.
  ``make check-macro-clock`` fails on a gated clock that rises away from a rising edge of its source, and its
  self-test holds that case (``runs/mutants-1.4.rst``).
- At ``whitethroat_i2`` survivors 1, 30 and control 102 are those of releases 1.2 and 1.3, each told apart
  as ``runs/mutants-1.3.rst`` records.

No mutant of the mended ring bridge survived. The draw at ``whitethroat`` held four in the bridge and its
request synchronizer, and the bench caught each: 2 (the toggle's whole condition inverted) and 13 (the request
synchronizer stuck at 0) hang its ``replace`` run, and controls 93 and 106 fail the ``window_edge`` and
``replace`` runs (``mutants.csv`` of the sign-off run).
