===========
Constraints
===========

Whitethroat-TLC is signed off in two modes. In ``func`` the four functional clocks drive their own trees and
the scan controls are held at their functional values. In ``shift`` the clock muxes pass ``scan_clk`` to every
tree and the chains shift. Each mode has one top file, and both read the same derates and port loads. The
layout flow has a third file of its own, which times both modes at once.

.. list-table::
   :header-rows: 1

   * - file
     - used by
     - clocks
     - reads
   * - ``constraints/func.sdc``
     - sign-off mode ``func``, synthesis
     - ``core_clk``, ``tapa_clk``, ``tapb_clk``, ``ring_clk``
     - ``common.sdc``, ``functional.sdc``
   * - ``constraints/shift.sdc``
     - sign-off mode ``shift``
     - ``scan_clk``
     - ``common.sdc``
   * - ``constraints/flow.sdc``
     - placement, clock tree and repair
     - all five
     - ``common.sdc``, ``functional.sdc``

``common.sdc`` holds the derates (5% on cells and nets, 10% on the macros, whose views are typical only) and
the port drive and load. ``functional.sdc`` holds the port budgets of the taps, the events and the ring, and
the bounds of every crossing. Clock periods, uncertainties and port budgets are those of the specification
(Clocks and modes) and the interface specification (Ports), so they are not repeated here.

We use no multicycle path, no ``set_disable_timing`` and no clock groups in the sign-off modes. Every
crossing that the timer sees is bounded by ``set_max_delay -ignore_clock_latency`` of the receiving period and
has its hold check cut, as the specification (Clock-domain crossings) plans. The FIFO entries cross inside the
register files, whose views have no arc from the write clock to the read data, so they need no exception.

Exceptions
==========

The table lists every exception that the two sign-off modes read, in the order in which they are read. The
endpoints of each line at SS were recorded by the sign-off run on run 003. For run 009, the final layout, the
scan lines were read again and the total was checked (The count, below). The last column names what shows that
the exception is safe: a crossing entry of the sign-off configuration (checked by the sign-off crossings check,
which passed in the sign-off run on run 009), an equivalence proof or a bench check.

.. list-table::
   :header-rows: 1
   :widths: 4 16 20 8 28 24

   * - no.
     - line
     - exception
     - endpoints
     - reason
     - proof or check behind it
   * - 1
     - ``func.sdc:14``
     - case analysis 0 on ``scan_mode``
     - mode
     - The clock muxes pass each functional clock to its own tree.
     - The definition of the mode. The bench runs with ``scan_mode`` at 0, apart from the end of
       ``test=window_edge``, which is entered and left under reset, and it asserts that ``scan_out`` stays 0
       while ``scan_mode`` is 0.
   * - 2
     - ``func.sdc:16``
     - case analysis 0 on ``scan_en``
     - mode
     - Every scan flop loads its functional input.
     - Equivalence of the routed netlist with the RTL, with ``scan_en`` held at 0 (CI step ``equiv``, and the
       sign-off equivalence check). Sign-off also runs every bench test on the final netlist with ``scan_en``
       at 0.
   * - 3
     - ``func.sdc:18``
     - case analysis 0 on ``scan_clk``
     - mode
     - The scan clock is stopped in functional mode.
     - The bench runs ``scan_clk`` through every functional test and they pass, so a running scan clock does
       not reach the logic while ``scan_mode`` is 0.
   * - 4
     - ``func.sdc:21``
     - case analysis 0 on ``scan_in[*]``
     - mode
     - The tester holds the scan inputs at 0. They have a budget only in ``shift``.
     - Operating condition of the chip. ``scan_in`` reaches only the SI pins of the first flop of each chain,
       which load nothing while ``scan_en`` is 0 (no. 2).
   * - 5
     - ``functional.sdc:49``
     - max delay 709 ps, tap and ring clocks to the first stages in ``core_clk``
     - 15
     - Gray pointers and request toggles may take one receiving period, since the synchronizer resolves the
       sampling edge.
     - Crossing entries for ``u_tapa_fifo.write_gray``, ``u_tapb_fifo.write_gray`` (three stages) and
       ``u_ring_node.request_toggle`` (three stages).
   * - 6
     - ``functional.sdc:50``
     - max delay 1111 ps, ``core_clk`` to the first stages in ``tapa_clk``
     - 7
     - As no. 5.
     - Crossing entry for ``u_tapa_fifo.read_gray`` (two stages).
   * - 7
     - ``functional.sdc:51``
     - max delay 1111 ps, ``core_clk`` to the first stages in ``tapb_clk``
     - 7
     - As no. 5.
     - Crossing entry for ``u_tapb_fifo.read_gray`` (two stages).
   * - 8
     - ``functional.sdc:52``
     - max delay 4000 ps, ``core_clk`` to the first stages in ``ring_clk``
     - 1
     - As no. 5.
     - Crossing entry for ``u_ring_bridge.response_toggle`` (two stages).
   * - 9
     - ``functional.sdc:54``
     - false path, hold only, tap and ring clocks to the ``core_clk`` first stages
     - 15
     - The sampling edge is asynchronous to the launch.
     - The crossing entries of nos. 5 and 8.
   * - 10
     - ``functional.sdc:55``
     - false path, hold only, ``core_clk`` to the tap and ring first stages
     - 15
     - As no. 9.
     - The crossing entries of nos. 6 to 8.
   * - 11
     - ``functional.sdc:65``
     - max delay 709 ps, held ring request word to ``core_clk``
     - 82
     - The word stands still from before its toggle flips, and the core loads it only after the toggle has
       passed three stages.
     - Crossing entry for ``u_ring_node.request_opcode`` and ``request_payload`` (qualified). The bench's
       ``test=ring`` and ``test=reset_sweep`` send requests across the bridge.
   * - 12
     - ``functional.sdc:66``
     - false path, hold only, held request word to ``core_clk``
     - 82
     - As no. 11.
     - As no. 11.
   * - 13
     - ``functional.sdc:70``
     - max delay 4000 ps, held response word to ``ring_clk``
     - 73
     - The word stands still until the next request, and the ring side loads it only after its toggle has
       passed two stages.
     - Crossing entry for ``u_ring_bridge.response_data`` (qualified). Bench as no. 11.
   * - 14
     - ``functional.sdc:71``
     - false path, hold only, held response word to ``ring_clk``
     - 73
     - As no. 13.
     - As no. 13.
   * - 15
     - ``functional.sdc:76``
     - max delay 709 ps, raw resets to the ``core_clk`` first stages
     - 4
     - The raw resets are asynchronous and reach only reset synchronizers, which sample them within one period
       of their own clock.
     - Crossing entry for the raw resets (``func``). The bench's ``test=reset_sweep`` asserts each reset alone
       and together, from a random start.
   * - 16
     - ``functional.sdc:77``
     - max delay 1111 ps, ``core_rst_n`` and ``tapa_rst_n`` to the ``tapa_clk`` first stages
     - 2
     - As no. 15.
     - As no. 15.
   * - 17
     - ``functional.sdc:78``
     - max delay 1111 ps, ``core_rst_n`` and ``tapb_rst_n`` to the ``tapb_clk`` first stages
     - 2
     - As no. 15.
     - As no. 15.
   * - 18
     - ``functional.sdc:79``
     - max delay 4000 ps, ``core_rst_n`` and ``ring_rst_n`` to the ``ring_clk`` first stages
     - 2
     - As no. 15.
     - As no. 15.
   * - 19
     - ``functional.sdc:81``
     - false path, hold only, from the four raw resets
     - 10
     - An asynchronous input has no hold relation to any clock.
     - As no. 15.
   * - 20
     - ``func.sdc:41`` (in the loop of line 32, once per clock)
     - false path from each functional clock to the SI pins of its own registers and to the lockup latch inputs
     - 9,847
     - ``scan_en`` is held at 0, so every scan flop loads D and nothing on a chain reaches a register in this
       mode.
     - Equivalence of the routed netlist with the RTL with ``scan_en`` held at 0 (see below). No bench
       assertion.
   * - 21
     - ``func.sdc:50``
     - max delay 709 ps from the lockup latches
     - 3
     - The SI pin behind each latch loads nothing in this mode either, but the path crosses clocks, so it is
       bounded by the shortest functional period.
     - As no. 20. The scan shift simulation passes through all three latches in ``shift``.
   * - 22
     - ``func.sdc:51``
     - false path, hold only, from the lockup latches
     - 3
     - As no. 21.
     - As no. 21.
   * - 23
     - ``shift.sdc:9``
     - case analysis 1 on ``scan_mode``
     - mode
     - The clock muxes pass the scan clock to every tree.
     - The scan shift simulation (``make check-scan``) drives the values of nos. 23 to 27 and shifts a known
       stream through all 16 chains of the final netlist.
   * - 24
     - ``shift.sdc:11``
     - case analysis 1 on ``scan_en``
     - mode
     - Scan flops take their scan input.
     - As no. 23.
   * - 25
     - ``shift.sdc:13``
     - case analysis 0 on the four functional clocks
     - mode
     - The functional clocks are stopped while the chains shift.
     - As no. 23.
   * - 26
     - ``shift.sdc:28``
     - case analysis 1 on the four resets
     - mode
     - The tester holds the resets released while the chains shift.
     - As no. 23.
   * - 27
     - ``shift.sdc:29``
     - case analysis 0 on the functional inputs
     - mode
     - The tester holds the functional inputs at rest.
     - As no. 23.
   * - 28
     - ``shift.sdc:33``
     - max delay 10 ns to the functional outputs
     - 140
     - Nothing samples the functional outputs during shift.
     - Operating condition of the test program (integration notes, Scan).
   * - 29
     - ``shift.sdc:34``
     - false path, hold only, to the functional outputs
     - 140
     - As no. 28.
     - As no. 28.

Every line has its reason in a comment right above it, and sign-off's exceptions check found none without one
and none that matches no path. No reason comment is missing, so the constraint files are left as they are.

The count
=========

The sign-off run on run 009, rebuilt from a clean checkout of commit 6383b29, gives
``exceptions=29 excepted_endpoints=10523 max_delays_ns=15.82``, as did the sign-off run on run 003. The timing
folders of a sign-off run list each exception command that a mode ran, with the file and line that ran it. The
count is the number of distinct lines over both modes:

- ``func`` runs 25 exception commands from 22 lines. The false path at ``func.sdc:41`` runs once for each of
  the four functional clocks and counts once. The four ``create_clock`` commands on ports are not counted.
- ``shift`` runs 7 exception commands from 7 lines. Its ``create_clock`` is not counted.

So the table's 29 rows match the figures: 22 in ``func`` (nos. 1 to 22) and 7 in ``shift`` (nos. 23 to 29).
The excepted endpoints add up the same way: the rows of the table give 10,243 in ``func`` and 280 in
``shift``, 10,523 in all. Case analysis is counted as an exception but covers no endpoint. ``max_delays_ns``
equals the sum of the four distinct bounds (0.709, 1.111, 4.0 and 10.0 ns). We read this from the figures,
not from a statement of the command.

The sign-off run gives the totals only. The count of each line was recorded for run 003, and only nos. 20 to
22 depend on the layout's scan stitching, so we read them again from the timing folders of run 009
(``signoff run --only slack,clocks,electrical`` on the same layout). Run 009 has 9,863 scan flops and three
lockup latches, as run 003 had, so nos. 21 and 22 cover the 3 latches again. No. 20 covers the 9,863 SI pins
less the 16 behind the scan inputs and the 3 behind the lockup latches, and the 3 latch inputs, 9,847 in all
(SI pins 9,164 on ``core_clk``, 243 on ``tapa_clk``, 243 on ``tapb_clk`` and 194 on ``ring_clk``). The other
lines depend on the RTL and the constraints, not on the layout, and the folders of run 009 show the same 29
lines. The table's counts therefore give the run's total of 10,523 exactly. The counts of the other lines were
not read again one by one.

False path inside one clock
===========================

No. 20 is the only exception inside one clock, and sign-off asks for the project's proof or assertion for it.
The proof is equivalence. With ``scan_en`` held at 0, the routed netlist with its scan chains and lockup
latches is proved equal to the RTL, which has no scan path. There are two proofs:

- CI's ``equiv`` step compares the outputs and the 38 macros' pins of the flow's last routed netlist with the
  RTL, with registers matched freely. It passed on run 009.
- The sign-off equivalence check on run 009 proved the next state of each of the 9,863 registers equal to
  that of the synthesized netlist, which has no scan flops.

A register whose next state depended on its SI pin would fail the second proof, and any effect of an SI pin on
an output or a macro would fail the first. So no value on a chain reaches a register in ``func``, and the timing
of the SI pins does not matter there.

The proof rests on ``scan_en`` being 0 in ``func``, which is case analysis no. 2 and an operating condition of
the chip (integration notes, Scan). The bench drives ``scan_en`` itself, so it cannot check that condition,
and no bench assertion stands behind no. 20. If an assertion is wanted as well as the proof, one still has to
be written.

Flow constraints
================

``flow.sdc`` times the functional and shift paths in one session, so that placement and repair see both. It
is not a sign-off mode, and sign-off does not count its exceptions.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - line
     - exception
     - reason
   * - ``flow.sdc:15``
     - physically exclusive clock groups, ``scan_clk`` against the four functional clocks
     - The root clock muxes pass either clock to a tree, never both.
   * - ``flow.sdc:46``
     - false path from the functional clocks to every SI pin and lockup latch input
     - A functional clock reaches the registers only while ``scan_mode`` is 0, and ``scan_en`` is then 0 too,
       so SI is timed under ``scan_clk`` alone.
   * - ``functional.sdc:49`` to ``81``
     - nos. 5 to 19 above
     - As above.

The flow leaves ``scan_mode`` and ``scan_en`` free, with a 4 ns budget on ``scan_en`` against ``scan_clk``, so
that the ``scan_en`` net is buffered and the SE pins are timed.

Open points
===========

- No. 20 has a proof but no bench assertion.
- The counts of nos. 1 to 19 and 23 to 29 are those recorded for run 003. On run 009 only their total was
  checked, against the sign-off figure.
- Scan capture (``scan_mode`` 1 with ``scan_en`` 0) is neither mode, so no constraint covers it. What that
  leaves to the test program is in the integration notes (Scan).
