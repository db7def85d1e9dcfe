Mutant survivors of the speed grade
===================================

The mutant check of the sign-off command ran on the speed grade's copy of the RTL and bench (ECO 1's patches
and ``speed/rtl.patch``, commit 893d2f9)::

   make mutants LEVEL=whitethroat_1500 THREADS=4

It passed its bars with four survivors, 27 of 30 mutants caught (90.0%) and 19 of 20 control mutants (95.0%),
in 276 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 276 s
           note: survivor 3 (all): rtl/tlc_registers.sv:72: u_registers.miss_b_count[28] stuck at 0 in
                 'miss_b_count == 32'hFFFF_FFFE', in the logic of u_registers.miss_b_full
           note: survivor 24 (all): rtl/tlc_sram_256x128.sv:24: u_engine_b.g_bank[3].g_lane[1].u_sram.u_gate.gated_clk
                 inverted at pin clk of u_engine_b.g_bank[3].g_lane[1].u_sram.u_macro
           note: survivor 27 (all): rtl/tlc_range_classify.sv:36: u_engine_b.window_next_s7[14] inverted in
                 '~subtrahend[30:0]', in the logic of u_engine_b.g_source[1].u_classify.seq_start_lt_next
           note: survivor 105 (control): rtl/tlc_tap_fifo.sv:29: bit 2 of a constant inverted in
                 'tap_hold <= {tap_hold[TAP_HOLD-2:0], 1'b1};', in the logic of u_tapb_fifo.tap_hold

Survivors 3, 27 and 105 are those of release 1.3, on unchanged lines, and the proofs that tell them apart run
at the grade too (``make check-saturation``, ``make check-window-next`` with ``make check-compare``, and
``make check-reset-delay``, all in the grade's own checks).

Survivor 24 is new to the draw. It inverts the gated clock at the pin of one interval SRAM, so that the macro
reads and writes on the falling edge. Its inputs come from flops that change only after the rising edge and
its read data is sampled at the next rising edge, so in a simulation without delays it behaves the same, and
the locked bench passes it. The macro clock check (``make check-macro-clock``) binds a checker to the clock pin
of every macro and fails on a gated clock that rises away from a rising edge of its source. A copy of the
grade's RTL with the clock inverted at the SRAM pin fails that check at every 256 x 128 SRAM, this SRAM among
them (``whitethroat_tb.dut.u_engine_b.g_bank[3].g_lane[1].u_sram.u_clock_check: the gated clk rose away from
a rising edge of clk``), and that copy is now the third case of ``make check-macro-clock-selftest``. A copy
with this one SRAM inverted alone was not simulated.
