=================
Integration notes
=================

Whitethroat-TLC is delivered as one flat hard block, ``whitethroat``, in ASAP7. The die is 363.96 x 184.14 um
(core 359.64 x 179.82 um) and holds 38 macros and about 57,000 standard cells. Signals route on M1 to M7 and
every signal pin is on M4 or M5. M8 and M9 carry power only, and the supply pins are M9 stripes. The block
has five clock roots, four asynchronous active-low resets, the two tap links, the event stream, the register
ring and 16 scan chains.

The ports, their protocols and the ordering rules are in the interface specification, and the pipeline,
clocking and resets in the specification. Layout figures are from run 009, the final layout (flow of commit
6814bc6 on the RTL of 16ca3e0), unless a row names another run. The sign-off figures are from the sign-off run on
run 009 as rebuilt from a clean checkout of commit 6383b29, which gives the same layout. That run failed only its
record check on the total wire length. A second clean-checkout run at commit 1096b7a wrote the figures again,
gave the same figures elsewhere and SIGNOFF PASS, so the block is signed off.

.. image:: layout_units.png
   :width: 700

The picture shows the run 009 layout with the macros labelled and the standard cells coloured by unit. It is
drawn by ``make unit-picture``.

Release 1.1
===========

Release 1.1, signed off and released from the clean-checkout sign-off of commit 8b745b9 (layout run 011), gates
the clocks of the macros and of the register groups. The function, the ports, their order
and sides, the modes and the constraints are those of 1.0, so the chip's RTL, testbench and port budgets stay as
they are. What changes for the chip:

- A new outline and LEF. The outline is derived again from the gated netlist by the 1.0 rule, so the die is
  360.72 x 182.52 um (65,839 um2, against 67,020 um2) and the core 356.40 x 178.20 um. Every pin keeps its edge
  and its order, but the positions move with the smaller edges. The clock pins stand at x 208.67 um
  (``core_clk``, south), y 133.40 um (``tapa_clk``, west, and ``tapb_clk``, east), x 187.69 um (``ring_clk``,
  north) and x 175.60 um (``scan_clk``, north). Every hand-off view is written again from the 1.1 layout.
  ``make views`` on run 011 passed every step of the read-back below, with the Liberty views' port figures
  within 0.6 ps of the block's at every corner.
- Clock gates inside the block. 883 integrated clock gates (116 in the netlist and 767 copies that the layout
  flow adds so that each drives at most 12 flops) stand in the trees, with 7,147 of the 9,181 core registers,
  every macro clock pin and 80 ring registers behind them. Their test enable is ``scan_en``, so scan shift is
  unchanged, and ``scan_en`` must stay low in functional operation as in 1.0.
- Later clock roots. The gate adds a stage to the trees, so the insertion to the block's registers and macro
  pins rises (run 011, from the clock tree check):

  ==========  ==========================  ==========================
  clock       1.0, run 009 (SS, TT, FF)   1.1, run 011 (SS, TT, FF)
  ==========  ==========================  ==========================
  core_clk    311.2, 241.4, 204.4 ps      362.6, 277.0, 230.0 ps
  tapa_clk    156.5, 118.8, 98.4 ps       246.2, 189.8, 159.3 ps
  tapb_clk    163.8, 123.5, 101.7 ps      225.2, 173.1, 145.2 ps
  ==========  ==========================  ==========================

  The chip balances its own registers on each root to these insertions. Skew inside the block is 46.0 ps on
  ``core_clk`` at SS (31.9 ps in 1.0), and 22.3 ps or less on the tap clocks, within the 50 ps that the block
  is built to. Sign-off reads the port registers of every clock within 3.4 ps of their mean at SS.
- Lower power and drop. Sign-off reads 139.4 mW on the workload run at TT (273.6 mW in 1.0) and a static drop
  of 0.93% on VDD and 1.34% on VSS (2.75% and 2.02%). The flow's own analysis, with its default activity at
  SS, reads 2.59% and 2.48% (3.02% and 2.98%). The M9 supply stripes keep their pitch and width, and their
  positions move with the outline.

Power
-----

Sign-off's power check on the workload run, by group (clean-checkout run of commit 8b745b9, run 011):

.. include:: power_groups.rst

The macro views charge clock-pin energy on every rising edge, so the gates remove most of the macros' Liberty
power (179.4 mW in 1.0, 56.4 mW in 1.1). Real macros draw little clock power while disabled, so on silicon
macros the saving would be smaller. The 54.4 mW of estimates are the requirements' per-macro figures, which
sign-off adds whatever the activity.

The figures rest on the workload run of the testbench, which keeps 32 flows in slots 0 to 31. Those slots use
bank 0 of the interval macros and one counter macro per tap, whose enables are high about 62% of the time, and
the flow-table ways, while the other banks and counter macros see about 3%, mostly the init writes. A
workload spread over every bank enables those macros as often as bank 0, and its power and drop are higher.


Release 1.2: the derivative whitethroat_i2
==========================================

Release 1.2 adds ``whitethroat_i2``, a smaller part for a chip that needs two ranges per flow, beside
``whitethroat``, which stays exactly as released in 1.1. Its ports, their order and sides, the protocols, the
modes, the constraints and the port budgets are those of ``whitethroat``, so the chip's RTL, testbench and
budgets serve either part. What differs for the chip:

- Cell name and views. The part is the cell ``whitethroat_i2`` in every view (``make LEVEL=whitethroat_i2
  views``), so both parts can stand in one chip.
- Size. The die is 299.16 x 151.74 um (45,394.5 um2) with a core of 294.84 x 147.42 um, against 65,839 um2 for
  ``whitethroat``. It holds 30 macros and 37,362 standard cells with taps (run 013).
- Pins. Every pin keeps its edge and its order. The tap pins start at the core's south edge (y 2.16 to 86.41 um
  on the west and east edges) because a row of macros takes the north part of each side edge. The event pins
  stand at x 121.31 to 177.90 um on the south edge and the ring and test pins at x 137.92 to 161.24 um on the
  north edge. The clock pins stand at x 177.90 um (``core_clk``, south), y 86.41 um (``tapa_clk``, west, and
  ``tapb_clk``, east), x 156.92 um (``ring_clk``, north) and x 144.83 um (``scan_clk``, north).
- Clock roots. The trees are shorter than those of ``whitethroat`` (run 013, from the clock tree check):

  ==========  ==================================  =====================================
  clock       whitethroat, run 011 (SS, TT, FF)   whitethroat_i2, run 013 (SS, TT, FF)
  ==========  ==================================  =====================================
  core_clk    362.6, 277.0, 230.0 ps              301.8, 230.6, 191.3 ps
  tapa_clk    246.2, 189.8, 159.3 ps              185.1, 140.8, 116.6 ps
  tapb_clk    225.2, 173.1, 145.2 ps              185.6, 138.2, 111.9 ps
  ==========  ==================================  =====================================

  Skew inside the part is 37.0, 29.5 and 25.8 ps on ``core_clk`` at SS, TT and FF, and 19.6 ps or less on the
  tap clocks.
- Power and drop. Sign-off reads 109.9 mW on the workload run at TT (139.4 mW for ``whitethroat``), 38.4 mW
  of it the per-macro estimates, and a static drop of 1.38% on VDD and 1.19% on VSS. The flow's own analysis
  reads 1.97% and 1.84% (clean-checkout sign-off of commit 67e5042, ``doc/power_groups_i2.rst``). The M9
  supply stripes keep the pitch and width of ``whitethroat``, 27 on VDD and 28 on VSS.

Function. A flow's list holds two ranges per tap instead of four. A segment that would need a third range
retires the lowest hole of the list as lost at once, where ``whitethroat`` keeps up to four ranges and retires
a hole only when a fifth is needed. On a flow with reordering, holes that later fill are therefore counted as
lost sooner and more often, and tap B's split of loss into between the taps and upstream sees fewer holes
under the mark. The event format is unchanged, and the status register's interval field reads 2.

The rest of these notes give the figures of 1.0 (run 009) wherever the sections on releases 1.1 to 1.5 do not
restate them.


Speed grade whitethroat_1500 (release 1.4)
==========================================

Release 1.4 adds a faster grade of ``whitethroat``: the same function with the core clock at 1.5 GHz
(``core_clk`` at 667 ps), for 750 M descriptors/s per tap. It is a layout of its own, ``whitethroat_1500``, of
the RTL of ``whitethroat`` with one timing change, in the outline and pins of ``whitethroat``, so the chip swaps
one grade for the other without touching its top. The cell and its views keep the name ``whitethroat``. Its
current layout is run 023 of release 1.5.

What stays:

- Outline and pins. The die (360.72 x 182.52 um), the core, every pin with its shape, layer and place, and
  the pins' order are those of the committed view ``outline/whitethroat.def`` (run 014), which the sign-off's
  frozen check holds at both grades.
- Function and registers. The registers, the event format, the ring protocol, the 13-cycle latency, the
  two-cycle interval loop and the event stall count's two-cycle trail are those of ``whitethroat``, and STATUS
  reads revision 1.
- Ports, modes and budgets. The tap, ring and scan clocks, every port budget and the constraints' exceptions
  are unchanged. Only the core clock's period and the bounds that follow it move (667 ps for the crossings
  into the core clock and the lockup latches).

What differs:

- Clock. ``core_clk`` at 667 ps. The rate is 749.63 M/s per tap on the workload run, against 705.22 at 709 ps.
  The same layout serves at 709 ps, since setup only gains there and hold does not depend on the period.
- Interval memories. Each range word holds the low 31 bits of its end in place of its length (specification,
  Range word). The words are internal, and the macros keep their size.
- Timing views. The Liberty views are the grade's own, since its port logic, buffering and trees are.
  ``doc/views_1500.rst`` compares the views of run 023 with those of run 014 (the same LEF, every Liberty view
  changed).
- Clock trees. Every clock gate drives its registers or macro pin with no buffer below it. In run 023 the
  insertion at SS is 369.8 ps on ``core_clk`` (skew 39.1 ps), 180.5 ps on ``tapa_clk`` and 184.0 ps on
  ``tapb_clk``, and 282.2 and 235.7 ps on ``core_clk`` at TT and FF (clock tree check), within the 380 ps that
  the shared roots allow at every corner. The core clock arrives 28.6 ps later than in ``whitethroat`` run
  020 (341.2 ps at SS). A chip that swaps the grades must take the latencies of each grade's timing views.
- Power and IR. Run 023 gave 143.4 mW on the workload run, of which 113.3 mW is the macros' estimate
  (``doc/power_groups_1500.rst``), and a sign-off static drop of 0.90% on VDD and 1.04% on VSS
  (``runs/signoff-023.rst``).
- Hold. In run 023 the sign-off gives +17.4 ps in func and +16.0 ps in shift as its worst hold at FF, and the
  hold report on its extraction +17.2 and +16.0 ps. The ``evt_tready`` paths into the event register hold by
  +18.9 ps at FF in the path class report. The chip should keep ``evt_tready`` at or after its minimum budget
  of 0 ns at the block's pin with no early margin taken from it.


Release 1.5
===========

Release 1.5 mends the ring bridge, and every level is laid out anew from RTL that holds the function of
release 1.3: ``whitethroat`` in run 020, ``whitethroat_i2`` in run 021 and the speed grade in run 023. The
ports, protocols, modes, constraints, port budgets, event format, 13-cycle latency and rate stay as they are.
What changes for the chip:

- Ring reset during the init. A pipe request that the core captured before ``ring_rst_n`` fell still takes
  effect, and its response is now dropped. A request sent after ``ring_rst_n`` rises is taken once that op
  has completed, which can be just after the init ends (interface specification, the ring reset row of
  Where requests meet). Before release 1.5 the ring node could take the old op's response as the answer to
  the new request, or drop every request until the next reset.
- Layouts. No port, pin or outline changes, and the clock pins stay in place: each part and the speed grade
  keep the die, rows and pins of their released layout from a committed view, which the sign-off's frozen
  check holds. Placement, trees and routing are new, so every view but the LEF must be reloaded. ``make
  views-compare`` against release 1.3's views (runs 014 and 015, rebuilt at commit 8059167) found the LEF and
  the netlist's 26 port declarations unchanged and every Liberty view changed. ``doc/views.rst`` and
  ``doc/views_i2.rst`` list every changed arc table (``make views-summary``).
- Clock insertion. The trees are new, so the insertion to the block's registers and macro pins moves (clock
  tree check, which passes at every corner at both levels):

  ==========  ====================================  =======================================
  clock       whitethroat, run 020 (SS, TT, FF)     whitethroat_i2, run 021 (SS, TT, FF)
  ==========  ====================================  =======================================
  core_clk    341.2, 260.5, 216.6 ps                294.8, 226.3, 188.5 ps
  tapa_clk    172.2, 128.0, 104.3 ps                189.2, 144.4, 119.7 ps
  tapb_clk    191.1, 143.9, 118.1 ps                201.9, 151.7, 123.5 ps
  ==========  ====================================  =======================================

  Release 1.3 had 362.6 ps on ``core_clk`` at SS in ``whitethroat`` (run 014) and 301.9 ps in
  ``whitethroat_i2`` (run 015), and kept the tap trees of releases 1.1 and 1.2, above. The chip balances its
  own registers on each root to these insertions again. Skew inside the block is 36.7 ps or less on
  ``core_clk`` and 21.4 ps or less on the tap clocks at SS.
- Software. EVENT_STALLS at register address 0x04 counts the core cycles in which ``evt_tvalid`` is high and
  ``evt_tready`` low, as the interface specification states. STATUS bits 11:8 read revision 1 from release
  1.3 and 0 in releases 1.0 to 1.2. Release 1.5 changes no register, so it keeps revision 1 and cannot be told
  from 1.3 by STATUS. A driver that serves every release reads the revision before it uses EVENT_STALLS,
  because 1.2 and earlier read 0 at address 0x04.

The sign-off of runs 020 and 021 is recorded in ``runs/signoff-020.rst``, and that of the speed grade's run
023 in ``runs/signoff-023.rst``. These notes give no power or IR figures of release 1.5 at ``whitethroat`` and
``whitethroat_i2`` yet.

Spare cells
-----------

Every layout holds spare cells for later fixes in metal alone. The flow places them before the clock tree in
groups on a regular grid, about one group every 50 um over the core's free rows, for 0.5 to 0.6% of the
standard-cell area at placement: 28 groups (308 cells) in ``whitethroat`` and the speed grade, and 18 groups
(198 cells) in ``whitethroat_i2`` (floorplan check of runs 020 and 021, clock tree check of run 023). Every
group holds the same mix:

- inverters, NAND2, NOR2, AOI22, OAI22 and XOR2 gates, and a buffer,
- two scan flops.

The cells are named ``spare_*``. Their inputs are on tie cells, their outputs are unloaded and the flops'
clocks are tied, so they switch in no mode. They are on no scan chain and in no clock tree, and the block's
own checks count them apart from the functional cells. The list of groups with their places is generated by
the flow and written by ``make spare-cells-doc`` into ``doc/spare_cells.rst``, ``doc/spare_cells_i2.rst`` and
``doc/spare_cells_1500.rst``.


Pins
====

Every signal pin is a 24 x 84 nm shape at the die edge, 0.432 um (nine tracks) from its neighbours, and the
pins of each edge are centred on it. The tap pins are on M4 and face their FIFO column. The event, ring and scan
pins are on M5 and stay within the centre third of their edges. Positions are measured along the edge from the
die's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports (in order along the edge)
     - pins
     - layer
     - span (um)
   * - west
     - ``tapa_desc[0]`` to ``[191]``, ``tapa_valid``, ``tapa_ready``, ``tapa_rst_n``, ``tapa_clk``
     - 196
     - M4
     - y 49.93 to 134.17
   * - east
     - ``tapb_desc[0]`` to ``[191]``, ``tapb_valid``, ``tapb_ready``, ``tapb_rst_n``, ``tapb_clk``
     - 196
     - M4
     - y 49.93 to 134.17
   * - south
     - ``evt_tdata[0]`` to ``[127]``, ``evt_tvalid``, ``evt_tready``, ``core_rst_n``, ``core_clk``
     - 132
     - M5
     - x 153.71 to 210.30
   * - north
     - ``scan_in[0]`` to ``[15]``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_out[0]`` to ``[15]``,
       ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``, ``ring_clk``, ``ring_rst_n``, ``ring_out_frame``,
       ``ring_out_data[0]`` to ``[7]``
     - 55
     - M5
     - x 170.32 to 193.64

Clocks
======

Each functional clock enters at its own pin and passes a buffer and a clock mux (``u_core_clock_mux``,
``u_tapa_clock_mux``, ``u_tapb_clock_mux``, ``u_ring_clock_mux``) beside the pin before its tree. ``scan_mode``
selects ``scan_clk`` in all four muxes at once.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - position (um)
     - period
   * - ``core_clk``
     - south, M5
     - x 210.30
     - 709 ps
   * - ``tapa_clk``
     - west, M4
     - y 134.17
     - 1,111 ps
   * - ``tapb_clk``
     - east, M4
     - y 134.17
     - 1,111 ps
   * - ``ring_clk``
     - north, M5
     - x 189.32
     - 4 ns
   * - ``scan_clk``
     - north, M5
     - x 177.23
     - 10 ns, shift only

The parsers and the capture buffer share the roots of ``core_clk``, ``tapa_clk`` and ``tapb_clk``, so the
block's insertion is capped at 380 ps on these three, and the chip balances its own registers on each root to
the block's insertion. The table gives the latency from the pin to the block's registers and macro clock pins
in ``func`` on run 009, from the project's clock tree check. Insertion is the latest register or macro pin, and
skew includes the macro pins.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers (ps)
     - register mean (ps)
     - macro pins from the mean (ps)
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 290.9 to 311.2
     - 301.5
     - -22.2 to -6.3 (42 pins)
     - 311.2
     - 31.9
   * - ``core_clk``
     - TT
     - 226.3 to 241.4
     - 232.6
     - -18.5 to -3.7
     - 241.4
     - 27.3
   * - ``core_clk``
     - FF
     - 188.7 to 204.4
     - 195.1
     - -16.9 to -2.7
     - 204.4
     - 26.2
   * - ``tapa_clk``
     - SS
     - 150.9 to 156.5
     - 155.6
     - -18.5 to -15.9 (3 pins)
     - 156.5
     - 19.5
   * - ``tapa_clk``
     - TT
     - 114.0 to 118.8
     - 117.5
     - -15.3 to -12.6
     - 118.8
     - 16.6
   * - ``tapa_clk``
     - FF
     - 93.9 to 98.4
     - 96.8
     - -13.7 to -10.8
     - 98.4
     - 15.3
   * - ``tapb_clk``
     - SS
     - 160.5 to 163.8
     - 162.6
     - -20.0 to -17.7 (3 pins)
     - 163.8
     - 21.2
   * - ``tapb_clk``
     - TT
     - 120.6 to 123.5
     - 122.1
     - -16.3 to -14.0
     - 123.5
     - 17.7
   * - ``tapb_clk``
     - FF
     - 98.9 to 101.7
     - 100.2
     - -14.4 to -12.1
     - 101.7
     - 15.9
   * - ``ring_clk``
     - SS
     - 190.8 to 198.5
     - 196.7
     - none
     - 198.5
     - 7.7
   * - ``ring_clk``
     - TT
     - 147.0 to 153.3
     - 151.5
     - none
     - 153.3
     - 6.3
   * - ``ring_clk``
     - FF
     - 123.1 to 128.8
     - 126.8
     - none
     - 128.8
     - 5.7

Every macro clock pin leads the register mean of its clock at every corner. At SS the core clock's 42 pins lead
by 6.3 to 22.2 ps and the tap FIFOs' six write clock pins by 15.9 to 20.0 ps, inside the specification's bound
of 30 ps (Clock trees, Macro clock lead).

The port budgets count from the mean clock arrival at the port registers, which sign-off measures. The
clocks check of the sign-off run on run 009 passed all 19 items and gave:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - port registers
     - mean arrival SS (ps)
     - TT (ps)
     - FF (ps)
     - farthest from the mean, SS (ps)
   * - ``core_clk``, ``func``
     - 130
     - 301.7
     - 233.5
     - 196.5
     - 5.8
   * - ``tapa_clk``, ``func``
     - 201
     - 155.1
     - 117.1
     - 96.4
     - 1.0
   * - ``tapb_clk``, ``func``
     - 201
     - 160.6
     - 120.6
     - 99.0
     - 1.3
   * - ``ring_clk``, ``func``
     - 18
     - 194.8
     - 150.3
     - 125.9
     - 2.0
   * - ``scan_clk``, ``shift``
     - 32
     - 408.6
     - 312.4
     - 261.1
     - 10.4

In ``shift`` the scan clock passes the muxes into every tree, so its latency is above the 380 ps cap, which
applies to the functional clocks alone.

Ports
=====

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as loading 10 fF. The budget is the
delay allowed outside the block, maximum and minimum, against the port's clock at the mean arrival above.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
     - registers behind the port
   * - ``tapa_desc``, ``tapa_valid``
     - ``tapa_clk``
     - 500 / 0
     - ``u_tapa_fifo.stage_desc[191:0]``, ``stage_valid`` and ``accept_pointer[6:0]``
   * - ``tapa_ready``
     - ``tapa_clk``
     - 500 / 0
     - ``u_tapa_fifo.tap_ready``
   * - ``tapb_desc``, ``tapb_valid``
     - ``tapb_clk``
     - 500 / 0
     - ``u_tapb_fifo.stage_desc[191:0]``, ``stage_valid`` and ``accept_pointer[6:0]``
   * - ``tapb_ready``
     - ``tapb_clk``
     - 500 / 0
     - ``u_tapb_fifo.tap_ready``
   * - ``evt_tdata``, ``evt_tvalid``
     - ``core_clk``
     - 355 / 0
     - ``u_event_queue.evt_tdata[127:0]`` and ``evt_tvalid``
   * - ``evt_tready``
     - ``core_clk``
     - 320 / 0
     - ``u_event_queue.evt_tdata``, ``evt_tvalid`` and ``skid_valid``
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - 1,600 / 0
     - ``u_ring_node.in_data[7:0]`` and ``in_frame``
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - 1,600 / 0
     - ``u_ring_node.ring_out_data[7:0]`` and ``ring_out_frame``
   * - ``scan_in``
     - ``scan_clk``, shift only
     - 4,000 / 0
     - the first flop of each chain
   * - ``scan_out``
     - ``scan_clk``, shift only
     - 4,000 / 0
     - the last element of each chain, through an AND gate with ``scan_mode`` and a buffer
   * - ``core_rst_n``, ``tapa_rst_n``, ``tapb_rst_n``, ``ring_rst_n``
     - asynchronous
     - none
     - the first stages of the ten reset synchronizers (below)
   * - ``scan_mode``
     - static
     - none
     - the four clock muxes and the ``scan_out`` gates
   * - ``scan_en``
     - static in each mode
     - none
     - every SE pin, through a buffer tree

The budgets are the specification's.

Resets
======

Each raw reset reaches the logic only through synchronizers, two stages into a tap clock or ``ring_clk`` and
three into ``core_clk``. Every clock must run during reset. The resets may be asserted and released in any
order and may overlap, and each must be held for at least its minimum length, which the specification
(Resets, Minimum reset lengths) derives:

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizers
     - minimum length
   * - ``core_rst_n``
     - ``u_core_reset`` (core), ``u_core_reset_tapa``, ``u_core_reset_tapb``, ``u_core_reset_ring``
     - 36 ns
   * - ``tapa_rst_n``
     - ``u_tapa_reset`` (tap A), ``u_tapa_reset_core``
     - 36 ns
   * - ``tapb_rst_n``
     - ``u_tapb_reset`` (tap B), ``u_tapb_reset_core``
     - 36 ns
   * - ``ring_rst_n``
     - ``u_ring_reset`` (ring), ``u_ring_reset_core``
     - 64 ns

The core reset's margin over what the ring side of the bridge needs is one ring cycle, so the chip's reset
controller must not shorten it. No port takes a transfer while the logic behind it is in reset:
``tapX_ready`` is low, the ring takes no request and ``evt_tvalid`` is low. After ``core_rst_n`` the init
sequencer runs for 256 core cycles before the first descriptor issues, and every flow must be loaded again.

Supplies and IR drop
====================

VDD and VSS are vertical M9 stripes, 1.6 um wide, that run from y 2.15 to 181.99 um: 33 for VDD from x 8.06 to
353.66 um and 34 for VSS from x 4.86 to 361.26 um, both at a pitch of 10.8 um. The sign-off drop below
assumes that every stripe is fed, so the chip's grid must reach each one. Inside the block the grid steps
down through M8 to M7 straps and M5 and M6 straps to the M1 and M2 rails. The macros' supply pins are M4
stripes, which M5 straps over each macro reach.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - basis
   * - static drop, sign-off on run 009
     - 2.75%, 19.2 mV at ``u_tapb_fifo.g_part[2]``
     - 2.02%, 14.1 mV at a clock leaf buffer
     - 273.6 mW at TT on the workload run, ideal supplies at the M9 pins
   * - static drop, flow report on run 009
     - 3.02%, 19.0 mV
     - 2.98%, 18.8 mV
     - 197 mW at SS (0.63 V), with the timer's default switching activity

The limit is 3% per rail, 21 mV at 0.70 V. The macro power is not characterized, so both figures are
estimates. The sign-off figure takes each macro's Liberty power under the workload's activity and adds the
specification's estimate for it, 233.8 mW for the 38 macros in all:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - estimate each (mW)
     - estimates (mW)
   * - fakeram_256x128
     - 20
     - 2.0
     - 40.0
   * - fakeram7_128x64, fakeregfile_128x64, fakeregfile_64x64
     - 18
     - 0.8
     - 14.4

The flow's report does not add these estimates. It takes the drop against the 0.63 V of the slow corner, and on
VDD that is 3.02%, above the limit. Only the sign-off figure is held to the limit, but the two together show
that the grid has little margin on VDD. Because the drops of the block and the chip add, the chip's drop up to
the block's M9 pins must stay within what the 3% leaves, 0.25% on VDD and 0.98% on VSS on the sign-off figure,
unless the chip team shares out the limit in another way.

Macros
======

.. list-table::
   :header-rows: 1

   * - store
     - instances
     - macro
     - count
     - place
   * - tap A intervals
     - ``u_engine_a.g_bank[0..3].g_lane[0..1].u_sram.u_macro``
     - fakeram_256x128
     - 8
     - west half, lane 0 in the north row, lane 1 in the south row
   * - tap A counters
     - ``u_engine_a.g_count[0..1].u_sram.u_macro``
     - fakeram_256x128
     - 2
     - west half, inner end of each row
   * - tap B intervals and counters
     - ``u_engine_b...``, as for tap A
     - fakeram_256x128
     - 10
     - east half, mirrored
   * - flow table
     - ``u_lookup.u_table.g_way[0..7].u_ram.u_macro``
     - fakeram7_128x64
     - 8
     - centre, two columns of four
   * - high-water marks
     - ``u_mark_store.g_file[0..3].u_rf.u_macro``
     - fakeregfile_128x64
     - 4
     - north centre
   * - tap FIFOs
     - ``u_tapa_fifo.g_part[0..2].u_ram.u_macro``, ``u_tapb_fifo...``
     - fakeregfile_64x64
     - 6
     - a column of three against the west and east edges

Every macro is fixed with its pin edge facing a channel or the core. The macro cells in the GDS are empty,
because the platform has no layout for these macros, so the chip must merge the memories' own layouts. Their
timing views are typical only, so every timing figure that involves them carries a 10% derate and is an
estimate.

Scan
====

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by placement and clock leaf in the
layout flow. In run 009 they hold 9,863 scan flops (617 in chains 1, 3, 5, 7, 10, 12 and 14, 616 in the
others) and three lockup latches (two in chain 0, one in chain 15) where a chain passes from one clock tree to
another. The flow writes the chain description (``scan_chains.txt`` in the build's flow folder) with every cell
in shift order and the inversions from the chain's input to it.

To shift, the test program holds:

- ``scan_mode`` at 1, so that ``scan_clk`` drives every tree,
- ``scan_en`` at 1,
- the four functional clocks at 0,
- the four resets released (1) and the functional inputs at 0,

and pulses ``scan_clk`` at 100 MHz or slower. ``scan_in`` and ``scan_out`` have 4 ns outside the block each.
The functional outputs change while the chains shift and must not be sampled. In ``func``, ``scan_mode`` and
``scan_en`` are held at 0, ``scan_in`` at 0 and ``scan_clk`` stopped, and ``scan_out`` is then 0. In the
sign-off run on run 009, shift met setup by 4.58 ns at SS, and its worst hold slack is 14.0 ps at FF, on a tap
A FIFO macro input. On the flow's extraction the hold buffer check finds the worst shift hold at FF on a chain,
15.0 ps. The scan shift simulation passes a known stream through all 16 chains of the final netlist.

Scan capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is neither of the two modes, and it is not timed
here. In capture every tree is clocked by ``scan_clk``, so the crossings between the functional domains become
paths inside one clock, between trees of unequal latency (in ``func`` on run 009 their register means differ by
up to 146 ps at SS). That leaves these to the test program:

- the capture at the endpoints of those crossings must be masked: the first stages of the synchronizers,
  the ring bridge's request capture (``u_ring_bridge.opcode``, ``payload``), the ring node's response capture
  (``u_ring_node.send_data``, ``send_left``) and the tap FIFOs' read path through their register files,
- ``scan_en`` is static in both modes, so its change before and after a capture pulse is not timed by
  sign-off (the layout flow gave it a 4 ns budget on ``scan_clk``), and the program must give it at least one
  scan period to settle each way,
- the memories are not on the chains and power up random, so the flops that take SRAM read data capture
  unknown values unless the pattern has written the memory first,
- paths inside one tree are timed in ``func`` against their functional clock, with the same tree below the
  mux, so a capture no faster than that clock is covered for them, hold included.

Hand-off views
==============

The chip takes each level as a hard macro. ``make views BUILD=DIR`` builds the views of the level that
``LEVEL`` selects (``whitethroat`` by default, or the two-interval ``whitethroat_i2``) from the final database
in ``DIR/flow`` into ``DIR/views/`` and then reads each of them back. The views are build products and are
never committed. ``make views-check`` repeats the read-back alone, and ``make views-selftest`` runs it on
damaged copies of the views, each of which must fail. The logs of every step and the block's own port reports
go to ``DIR/views_work/``. The commands and tools behind these targets are described in ``tools/README.rst``.

Views
-----

Every file name starts with the level's cell name (``NAME`` below), which is also the top cell of the GDS,
the LEF macro and the Liberty cell. The functional timing views keep the names of releases 1.0 and 1.1
(``whitethroat_ss.lib``). The shift views carry the mode in their names (``whitethroat_shift_ss.lib``) and in
their library names, so that both modes can stand in one folder and be loaded side by side.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - The flow's merged GDS: the standard cells' layout, the block's wiring and power grid, and the macro
       instances (38 in ``whitethroat``, 30 in ``whitethroat_i2``). The four macro types (``fakeram_256x128``,
       ``fakeram7_128x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) are empty cells, because the PDK has
       only their abstracts. The chip's merge must supply their layout.
   * - ``NAME.lef``
     - Abstract of class BLOCK. It holds the 579 signal pins on M4 and M5 at the die edge, VDD and VSS as
       stripes on M9, and an obstruction over the whole die on M1 to M8. M9 has no obstruction, because it
       holds only the supply pins.
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - Timing model of the functional mode at SS, TT and FF, one cell ``NAME`` in the libraries ``NAME_ss``,
       ``NAME_tt`` and ``NAME_ff``.
   * - ``NAME_shift_ss.lib``, ``NAME_shift_tt.lib``, ``NAME_shift_ff.lib``
     - Timing model of scan shift at SS, TT and FF, one cell ``NAME`` in the libraries ``NAME_shift_ss``,
       ``NAME_shift_tt`` and ``NAME_shift_ff``.
   * - ``NAME.v``
     - The flow's final netlist, without taps, fill, decap or supply ports.
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - The final extraction. ASAP7 has one set of extraction rules, so the three files are the same extraction.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - The constraints of each mode as one file. Every object is resolved to its name, and the file sources
       nothing.

How they are written
--------------------

- Each timing view is written in a session of its own, with only that corner's cell libraries and one mode's
  constraints loaded. With several corners loaded, the fast view would take the slow corner's clock-to-output
  and hide hold misses at the parent.
- The timing views are written from the mode's constraints without their ``set_driving_cell`` lines, because
  the model would otherwise count the input driver, the clock port's included, into every arc. The port
  delays take no part in the model.
- The standalone SDCs are written from the project's constraints, read as after the clock tree with all three
  corners and their extraction loaded. Each port delay therefore names, as its reference pin, the register
  nearest the mean clock arrival at every corner. The driving cells and loads of the block's constraints are
  kept.
- The LEF writer checks that every M9 strap of the block lies inside a supply pin before it leaves M9 without
  an obstruction. Signal routing ends at M7.

Using the timing views
----------------------

- The clock-to-output arcs are nominal, and the parent's own 5% cell derate applies to them as to any cell.
  The setup and hold arcs already carry the block's derates (5% on cells and nets, 10% on the macros). In a
  trial read-back of an earlier layout without the parent's derate, the clock-to-output figures at SS
  were 15 to 25 ps optimistic on both sides.
- The arcs exclude clock uncertainty, which the parent adds.
- The views carry the block's insertion delay as clock tree paths, so the parent must be timed with propagated
  clocks. With ideal clocks the block's outputs arrive earlier by that delay (156.5 ps on ``tapa_clk`` at
  SS in run 009).
- The inputs are characterized from a zero slew. The parent's own drivers replace the block's BUFx4
  assumption.
- The resets are bounded inside the block by ``set_max_delay`` to their synchronizers. The model leaves out
  exceptions given with ``-to``, so the reset ports carry plain setup arcs to their clocks, which are tighter
  than the block's bound.
- In the functional views the scan ports have no arcs, because the functional mode holds them by case
  analysis.

The shift views have one clock, ``scan_clk``, which reaches every tree through the clock muxes:

- ``scan_in`` has setup and hold arcs and ``scan_out`` has clock-to-output arcs, all on ``scan_clk``.
- The functional inputs, the resets and the functional clocks have no arcs, because the shift constraints
  hold them by case analysis (``scan_mode`` and ``scan_en`` at 1, the functional clocks and data inputs at 0,
  the resets at 1). The model does not carry these constants, so the parent must apply them itself.
- The functional outputs carry clock-to-output arcs on ``scan_clk``. Nothing samples them during shift, so
  the block bounds them by one scan period without a hold check, and the model leaves that exception out.
  The parent should give these paths the same bound (10 ns, without hold).
- The scan clock's insertion is large, because it passes the muxes and the whole functional tree. At SS in
  run 011 ``scan_out`` arrives up to 972 ps after the edge at ``scan_clk``, and ``scan_in`` must be held for
  350 ps.

Read-back
---------

Every step runs, and the check fails (non-zero exit) on a missing view, a failed read or a figure out of
tolerance.

- GDS: the only top cell is ``NAME``, its outline equals the LEF size, only the four macro types are empty,
  and the GDS places as many instances of each macro as the netlist.
- LEF and netlist: a session reads the technology, the cells' and the macros' LEF and the block's abstract,
  then links the netlist on them. Every port must be a pin of the same direction, the only other pins are VDD
  (power) and VSS (ground) on M9, the signal pins lie on M1 to M7, and M1 to M7 are obstructed.
- SDC and extraction, for each mode: the file must contain no ``source`` line and no path of the build
  machine. It is read on the netlist with the cells of all three corners, and any error or name that matches
  nothing fails it. The extraction is then read on the netlist. Every driver with a load must be annotated,
  and a net that the extraction names otherwise fails the check. With the extraction, the file must give the
  worst setup and hold slack of the project's constraints at each corner, within 0.1 ps.
- Liberty, for each mode and corner: a session reads the view alone and links a parent that holds the block as
  one instance. The library must have the name that the file name gives, and the cell's pins must be the
  netlist's ports. The parent takes the clocks, loads and derates of the mode's standalone SDC, propagated
  clocks and a zero delay at each port. For every port on a clock, the setup, hold and late and early
  clock-to-output figures of the parent are compared with the block's own report at that corner in that
  mode. That report uses the constraints that the view was written with, without the driving cells, so its
  figures are not the block's sign-off figures. The tolerance is 3 ps, above the spread of table
  interpolation at the 10 fF load (up to 1 ps) and far below the error of a missing derate or a wrong
  corner. Ports that the block bounds only by a path delay exception are listed and not compared: the resets
  in ``func``, and the functional outputs in ``shift``.

The selftest damages a copy eleven ways, and the read-back of each copy must fail on the case's own line:

=========================================================  ===============================================
damage                                                     caught by
=========================================================  ===============================================
``PIN evt_tvalid`` taken out of the LEF                    LEF pins (one port without a pin)
``pin("tapa_ready")`` taken out of the functional TT view  Liberty pins, and the TT figures
the functional SS view copied in as the FF view            functional FF figures
one cell name in the functional SDC changed                names that match nothing
a ``source`` line added to the shift SDC                   SDC text
a net of the SS extraction renamed                         extraction against the netlist
the TT extraction removed                                  missing view
the functional TT view renamed as the shift TT view        shift TT figures (no ``scan_in`` arcs)
the shift SS view renamed as the shift FF view             shift FF figures (run 011: ``scan_in[0]`` hold
                                                           296.3 ps in the view, 206.2 ps in the block)
the shift FF view removed                                  missing view
the shift SS view under the library name ``NAME_ss``       Liberty library name
=========================================================  ===============================================

A renamed view has its library renamed too, so that only its timing is wrong.

Results
-------

We ran ``make views`` and then ``make views-selftest`` with four threads at both levels: for ``whitethroat``
on the final layout of run 011 (release 1.1), and for ``whitethroat_i2`` on the final layout of run 013
(release 1.2, ``final.def`` sha256 d254d63771a06d07). The figures of ``whitethroat_i2`` below are from
that run of the views on run 013, and replace those of an earlier layout of the part. Every step of the
read-back passed at both levels, and every damaged copy was caught. The views took about a minute and the
selftest three to six minutes.

.. list-table:: Read-back of the layout views
   :header-rows: 1

   * - check
     - ``whitethroat``, run 011
     - ``whitethroat_i2``, run 013
   * - GDS outline and LEF size
     - 360.72 x 182.52 um
     - 299.16 x 151.74 um
   * - GDS child cells drawn
     - 311
     - 301
   * - macro instances in the GDS and the netlist (``fakeram_256x128``, ``fakeram7_128x64``,
       ``fakeregfile_128x64``, ``fakeregfile_64x64``)
     - 20, 8, 4, 6
     - 12, 8, 4, 6
   * - instances linked on the LEF
     - 50,714
     - 37,392
   * - M9 straps inside the supply pin shapes
     - 66 of 66
     - 55 of 55

At both levels the LEF has 579 pins for 579 ports with no direction that differs, signal pins on M4 and M5,
supplies on M9 and obstructions on M1 to M8. Every loaded driver is annotated, and each standalone SDC gives
the worst slacks of the project's constraints:

  ==============  ======  ==========  ========  ==========  ========  ==========  ========
  level           mode    setup SS    hold SS   setup TT    hold TT   setup FF    hold FF
  ==============  ======  ==========  ========  ==========  ========  ==========  ========
  whitethroat     func    20.26 ps    43.85 ps  140.05 ps   30.97 ps  194.79 ps   17.57 ps
  whitethroat     shift   4522.65 ps  40.70 ps  4633.84 ps  26.53 ps  4694.91 ps  14.20 ps
  whitethroat_i2  func    36.78 ps    40.42 ps  138.27 ps   30.12 ps  186.39 ps   15.15 ps
  whitethroat_i2  shift   4570.16 ps  33.64 ps  4669.72 ps  24.40 ps  4725.71 ps  15.15 ps
  ==============  ======  ==========  ========  ==========  ========  ==========  ========

Every Liberty view has 579 pins and the library name that its file name gives. In ``func`` the figures of
536 ports were compared, all but the clocks, the resets and the scan ports. In ``shift`` the figures of 32
ports were compared, the 16 scan inputs and the 16 scan outputs.

The binding figure of each kind, as the parent reads it from the view, is the largest setup, hold and late
clock-to-output figure and the smallest early clock-to-output figure over the compared ports. It counts
from the clock edge at the block's clock pin and excludes clock uncertainty.

.. list-table:: Binding figures of the timing views
   :header-rows: 1

   * - level
     - mode
     - figure
     - ports
     - SS
     - TT
     - FF
   * - ``whitethroat``
     - func
     - setup
     - 396
     - 90.0 ps (``tapb_valid``)
     - 40.8 ps (``tapb_valid``)
     - 16.4 ps (``tapb_valid``)
   * - ``whitethroat``
     - func
     - hold
     - 396
     - 245.4 ps (``evt_tready``)
     - 197.0 ps (``evt_tready``)
     - 171.8 ps (``evt_tready``)
   * - ``whitethroat``
     - func
     - late clock to output
     - 140
     - 603.2 ps (``evt_tvalid``)
     - 441.2 ps (``evt_tvalid``)
     - 351.0 ps (``evt_tvalid``)
   * - ``whitethroat``
     - func
     - early clock to output
     - 140
     - 372.6 ps (``ring_out_data[5]``)
     - 269.4 ps (``ring_out_data[5]``)
     - 211.0 ps (``ring_out_data[5]``)
   * - ``whitethroat``
     - shift
     - setup
     - 16
     - -89.1 ps (``scan_in[1]``)
     - -98.1 ps (``scan_in[1]``)
     - -108.3 ps (``scan_in[1]``)
   * - ``whitethroat``
     - shift
     - hold
     - 16
     - 350.1 ps (``scan_in[15]``)
     - 274.0 ps (``scan_in[2]``)
     - 237.4 ps (``scan_in[2]``)
   * - ``whitethroat``
     - shift
     - late clock to output
     - 16
     - 972.4 ps (``scan_out[14]``)
     - 691.7 ps (``scan_out[14]``)
     - 537.0 ps (``scan_out[14]``)
   * - ``whitethroat``
     - shift
     - early clock to output
     - 16
     - 619.6 ps (``scan_out[4]``)
     - 453.2 ps (``scan_out[4]``)
     - 360.0 ps (``scan_out[4]``)
   * - ``whitethroat_i2``
     - func
     - setup
     - 396
     - 126.2 ps (``tapa_valid``)
     - 63.7 ps (``tapa_valid``)
     - 33.7 ps (``tapa_valid``)
   * - ``whitethroat_i2``
     - func
     - hold
     - 396
     - 186.7 ps (``evt_tready``)
     - 149.8 ps (``evt_tready``)
     - 129.0 ps (``evt_tready``)
   * - ``whitethroat_i2``
     - func
     - late clock to output
     - 140
     - 536.8 ps (``evt_tdata[17]``)
     - 393.3 ps (``evt_tdata[17]``)
     - 312.6 ps (``evt_tdata[17]``)
   * - ``whitethroat_i2``
     - func
     - early clock to output
     - 140
     - 302.7 ps (``ring_out_data[7]``)
     - 218.8 ps (``ring_out_data[7]``)
     - 171.8 ps (``ring_out_data[7]``)
   * - ``whitethroat_i2``
     - shift
     - setup
     - 16
     - -9.6 ps (``scan_in[15]``)
     - -47.7 ps (``scan_in[15]``)
     - -69.1 ps (``scan_in[15]``)
   * - ``whitethroat_i2``
     - shift
     - hold
     - 16
     - 270.2 ps (``scan_in[0]``)
     - 211.5 ps (``scan_in[0]``)
     - 185.3 ps (``scan_in[10]``)
   * - ``whitethroat_i2``
     - shift
     - late clock to output
     - 16
     - 850.6 ps (``scan_out[1]``)
     - 620.5 ps (``scan_out[1]``)
     - 490.3 ps (``scan_out[1]``)
   * - ``whitethroat_i2``
     - shift
     - early clock to output
     - 16
     - 517.8 ps (``scan_out[8]``)
     - 384.8 ps (``scan_out[8]``)
     - 310.1 ps (``scan_out[8]``)

.. list-table:: Largest difference, view less block, over all compared ports and figures
   :header-rows: 1

   * - level
     - mode
     - SS
     - TT
     - FF
   * - ``whitethroat``
     - func
     - +0.6 ps
     - -0.5 ps
     - +0.5 ps
   * - ``whitethroat``
     - shift
     - +1.0 ps
     - +1.0 ps
     - +0.9 ps
   * - ``whitethroat_i2``
     - func
     - -0.6 ps
     - -0.4 ps
     - +0.5 ps
   * - ``whitethroat_i2``
     - shift
     - -0.6 ps
     - +0.8 ps
     - -0.5 ps

These slacks and figures are the flow's own extraction read by the place-and-route tool's timer. The
sign-off figures are in the README.

Not covered
-----------

- The views are build products of ``make views`` and are not committed. Those of ``whitethroat`` were read
  back on run 011, and those of ``whitethroat_i2`` on run 013.
- The GDS has no layout of the macros, and no DRC or LVS was run on the views themselves.
- The reset ports' arcs in the functional views and the functional outputs' arcs in the shift views are not
  compared, because the block bounds those paths by exceptions that the model leaves out.
- The shift views do not carry the shift constants, and the read-back does not check that a parent applies
  them.
- Scan capture has no timing views, as it is not timed (Scan, above).
- The parent in the read-back uses the same timer as the block. A reader of the views with other conventions
  is not part of the check.

Open items
==========

- Scan capture is not timed (Scan, above).
- The sign-off IR drop leaves the chip 0.25% of the 3% on VDD, and the flow's own report on run 009 is over 3%
  on VDD at the slow corner's supply.
- The macro layouts are not in the GDS.
