Sign-off from a clean checkout, commit eeeedc4
==============================================

``make signoff THREADS=4`` ran from a fresh clone of commit eeeedc4 with an
empty build folder. It synthesized the frozen RTL (45,735 cells), built the
layout with the flow of run 004 (commit e410ed2, scan outputs on nets of
their own) to GDS, and ran the whole sign-off command and the project's own
checks. It took about 80 minutes on the shared machine, about 50 of them in
the sign-off command. The layout is a rebuild of run 004 taken to GDS, byte for byte the layout that the run table lists as
run 005.

Verdict
-------

.. code-block:: text

   FAIL  structure    fail pending/drivers: nothing fails under the pending row whitethroat:structure:drivers: remove the row
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst scan_out_buffer_0/Y 0.3243 ns (at most 0.32)
                      fail slew/shift/SS: 1 pins over; worst scan_out_buffer_0/Y 0.3243 ns (at most 0.32)
   PASS  mutants      all 90 % (at least 85), 27 of 30; control 85 % (at least 70), 17 of 20
   PASS  slack        36 of 36 items passed
   PASS  clocks       19 of 19 items passed
   SIGNOFF FAIL whitethroat (not signed off): 27 passed; failed: structure; open: electrical

Every other check passed or had nothing to judge. The project's own checks
all passed: hold buffers 2.84% at every corner, SLVT 14.75% of cells, the
clock tree at 60 ps, reset X check, floorplan and the scan shift of 16
chains.

Slack by mode and corner
------------------------

=====  ======  ============  ===========
mode   corner  setup WNS     hold WNS
=====  ======  ============  ===========
func   SS      +29.4 ps      +44.6 ps
func   TT      +144.4 ps     +29.8 ps
func   FF      +190.2 ps     +16.5 ps
shift  SS      +4,519.8 ps   +35.9 ps
shift  TT      +4,634.3 ps   +24.5 ps
shift  FF      +4,696.1 ps   +13.1 ps
=====  ======  ============  ===========

The worst setup path at SS runs from an interval macro's read data into the
engine (``u_engine_b.g_bank[0].g_lane[1].u_sram.u_macro/rd_out[65]`` to
``base_end_s7[119]``). The worst hold at FF in func is a flow table write
data input (``u_lookup.u_table.write_data[40]`` to ``g_way[3]`` ``wd_in[40]``),
and in shift a scan step inside tap A's input register.

Core clock by the project's clock tree check: insertion 338.9, 262.6 and
221.0 ps, and skew 58.2, 45.2 and 38.7 ps at SS, TT and FF, set by the
macro clock pins 24 to 45 ps ahead of the register mean against the latest
register.

Causes and fixes
----------------

- The structure row was written for the doubled ``scan_out[0]`` net of run
  003. With a net of its own for each scan output, nothing fails there, and
  the row was removed.
- The slew miss is not the net naming. The scan output buffer is kept from
  the repair and stood at the chain's last flop, so it drove 29 fF of wire
  to ``scan_out[0]`` on the north edge. The stitching now places each scan
  output buffer beside its port. On a trial build of that change, with the
  flow of run 004 otherwise unchanged, the slew at SS is 94 ps and the
  flow gate and scan shift pass. No sign-off run has been made on it yet.
- Core skew of 58.2 ps at SS is under the limit of 60 ps but not with the
  margin wanted for hand-off. The clock tree was rebuilt to a derived
  macro lead after this run.
