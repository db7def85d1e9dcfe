=============
Design review
=============

The plan was reviewed before design work began, by reading the requirements and the plan alone and working
concrete cases through them. Each row gives the failing case, its severity, the fix taken or the reason for none,
and the bench run or flow run that shows it. The status names the clean-checkout sign-off run of commit
6383b29 (RTL of commit 16ca3e0, layout of run 009), in which all nine bench runs, the gate-level runs and the
timing of both modes at SS, TT and FF passed. The rows of the release 1.1 review name the clean-checkout sign-off run of commit 8b745b9
(layout of run 011), which gave SIGNOFF PASS, and whose release bars passed too.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Counter words hold two flows and the bypass compared slots. Slot 6 issues at t and slot 7 at t + 2, slot 7
       reads the word before slot 6 writes it, and slot 6's increment is lost.
     - serious
     - The counter bypass compares the word address (``slot[9:1]``) and forwards whole words. A ring clear is a
       read-modify-write through the same path.
     - ``test=counters``, passes
   * - DR-2
     - A flow's range grows past 2^31 bytes, so a retransmission near its top compares as below it and is
       inserted as an overlapping range. At 2^32 the range reads as empty.
     - serious
     - Each list stays within 2^30 below its highest end. Older starts are clamped, and a segment wholly below
       the window counts as retransmitted.
     - ``test=random``, passes
   * - DR-3
     - Holes are lost before tap A and both taps see the rest. Tap B retires a hole that tap A's highest end has
       passed, so upstream loss is never reported.
     - serious
     - The mark is the end of tap A's lowest range. The remaining inexactness of the split is stated in the
       specification.
     - ``test=loss_split``, passes
   * - DR-4
     - With one index for all ways, about 14% of 1,024 flows fall into a full set, and only about 880 can be
       loaded.
     - serious
     - Each way has its own 7-bit index from the CRC-64, the entry carries its slot, and the host places flows by
       cuckoo moves.
     - ``test=ring``, passes
   * - DR-5
     - A flow load used only tap A's issue slot, so tap B's next descriptor of the new flow took the old flow's
       pending result through the slot bypass.
     - serious
     - LOAD_FLOW takes an issue slot of both taps and sends a clear down both engines through the bypass.
     - ``test=replace``, passes
   * - DR-6
     - A tap reset alone cleared the write pointer from 45 while the read pointer stood at 40, so the core sampled
       a mixed Gray value and read stale entries. A core or ring reset alone failed the same way.
     - serious
     - Each FIFO and the ring bridge are reset from either side's reset, synchronized into both sides. Pointers
       reset after a delay, ready stays low until both sides are released, and each minimum reset length covers
       the slowest side.
     - ``test=reset_sweep``, passes
   * - DR-7
     - A cleared mark of 0 is a real sequence number, so flows with an initial sequence number above 2^31 count
       tap B's holes as between the taps. At exactly 2^31 apart neither order held.
     - serious
     - A mark of 0 means none and a true end of 0 is written as 1. At exactly 2^31 apart each value counts as
       behind the other.
     - ``test=random``, ``test=loss_split``, passes
   * - DR-8
     - The installed timer rejects ``set_max_delay -datapath_only``, so the first read of the constraints stops
       the flow and every sign-off timing session.
     - serious
     - Every crossing and reset port gets ``set_max_delay -ignore_clock_latency`` of the destination period and
       ``set_false_path -hold``.
     - ``signoff --early`` on the placed design and the sdc check, passes
   * - DR-9
     - A reset falls 0.1 ns before a tap edge with valid and ready high. Ready had a synchronous reset, so the
       parser counts a transfer that the FIFO drops. The ring input had the same fault.
     - minor
     - Resets act only through their synchronizers. Ready is a register that drops at the first synchronized
       edge, and the write side resets four tap cycles later, so no transfer is accepted while it is in reset. A
       descriptor accepted before that belongs to the FIFO contents that the reset drops, as the interface
       specification states. The ring side takes no byte in reset.
     - ``test=reset_sweep``, passes
   * - DR-10
     - Tap A's engine writes a mark word and tap B's reads it on the same edge, for which the macro defines no
       result.
     - minor
     - Tap A writes on even edges and tap B reads on odd ones, and the mark store's wrapper asserts that the two
       ports never meet on one word and edge.
     - wrapper assertion in every bench run, passes
   * - DR-11
     - Tap B has five outcomes against four counts, and a 16-bit count of a line-rate flow saturates in about
       93 us.
     - minor
     - The counts of each tap are named in the specification, saturate and are cleared on read.
     - ``test=counters``, passes
   * - DR-12
     - The platform's fakeram models OR write data into the word, so the init sequencer's zeros clear nothing,
       and its register-file models have other ports.
     - minor
     - Our own model of each macro type, with the LEF's pins and writes that replace the word.
     - every bench run from random memory contents, and the gate-level runs, passes
   * - DR-13
     - At SS an RVT scan flop has about 90 ps clock-to-output and 39 ps setup, so the planned 550 ps of logic
       between flops was about 45 ps short.
     - minor
     - Budgets of 505 ps between flops, 460 ps into an SRAM and 400 ps after a read, with SLVT scan flops on the
       engine loop where needed.
     - timing at SS after routing (+30.4 ps), passes

Second review
=============

These cases were found by reading the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Upstream loss was normally counted as between the taps, because tap A retires the shared hole first and
       moves its mark past it before tap B retires the same hole.
     - serious
     - The flag is decided when tap B opens the hole and is kept with the range. Ranges store start and length,
       which frees the bit for the flag.
     - ``test=loss_split``, passes
   * - R2-2
     - The flow table cannot hold 1,024 random flows in about 28% of flow sets. An entry that no flow hashes to
       occurs with probability (127/128)^1024 = 0.000325 per entry, 0.33 such entries on average.
     - serious
     - An overflow table of eight register entries, searched beside the ways and loaded over the ring, takes the
       flows that no cuckoo path can place and gives moves a free entry.
     - ``test=ring`` with a flow set that leaves one way entry unreachable, passes
   * - R2-3
     - An asynchronously asserted reset reached running ports and logic, so a port or pointer could change in the
       middle of a transfer of another domain.
     - serious
     - Every reset is synchronous in each domain. Ready drops from a register first, and pointers reset only
       after a delay.
     - ``test=reset_sweep``, passes
   * - R2-4
     - High-water writes and reads could still land on the same edge and word.
     - minor
     - Tap A writes on even edges and tap B reads on odd ones, with an assertion in the wrapper.
     - wrapper assertion in every bench run, passes
   * - R2-5
     - A hole that leaves the window is never counted, because its range is dropped without retirement.
     - serious
     - The trim step counts the hole above each dropped range as lost.
     - ``test=random``, passes

Model checking
==============

The two protocol models, the per-flow range protocol and the engine pipeline, found the cases below. The models and
their counterexamples are described in the model checking notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MC-1
     - The window trim counted a hole, and a late segment clamped into the counted hole opened it again, so a later
       retirement counted the same bytes a second time.
     - serious
     - When the trim drops a range, the lowest remaining range extends down to the new window start, so the counted
       hole stays covered as a retired one does.
     - model run ``ranges``, ``test=window_edge``, passes
   * - MC-2
     - At exactly 2^31 apart both serial comparisons of a pair disagreed, so a segment ending exactly 2^31 past the
       window was taken as new and the trim counted every hole of the list.
     - serious
     - x <= y is x < y or x = y, so at exactly half the space x counts as behind y in both comparisons.
     - model run ``ranges``, ``test=window_edge``, passes
   * - MC-3
     - The upstream and between-taps split is exact only under stated conditions (hole not yet counted by tap A,
       not below tap A's lowest range, and not decided by the mark of 1 that stands for an end of 0).
     - minor
     - The conditions are stated in the specification, and the inexact cases are bench cases with their expected
       attribution.
     - model run ``ranges``, ``test=loss_split``, passes
   * - MC-4
     - Each of the two bypass stages, the word compare, the clear as a bypass source and the mark write edge was
       needed: without any one, an op missed an earlier op's result on its slot or counter word.
     - serious
     - All five are in the design, and each variant without one is a model self-test that must fail.
     - model run ``pipeline`` and ``make -C model selftest``, ``test=counters``, ``test=replace``, passes

Release 1.1 review
==================

The clock gating of release 1.1 was reviewed in the same way, from the requirements, the plan's section on
release 1.1 and the 1.0 specification and interface notes. The cases worked through were the gated stages in
operation, each reset alone, init, ring operations meeting lookups, the two-clock register files, shift and
func, insertion, skew, and enable setup and hold. No serious fault was shown, and the power and insertion
budgets were recomputed and hold. The 1.0 sign-off review added the last two rows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - The 1.0 core is 64,670 um2 at 62%. Kept for the gated netlist, whose cells are 837 um2 smaller after
       synthesis, the core would start at 60.8%, below the requirements' 62%.
     - minor
     - The outline is derived again from the gated netlist by the 1.0 rule, with the macros and pins on the same
       sides and in the same order. The core is 356.40 x 178.20 um and the die 65,839 um2, against 67,020 um2.
     - floorplan check on run 011 (62.0%), ``die_area_um2`` goal in the sign-off run of 8b745b9 (65,839 um2)
   * - CG-2
     - The FIFO read decision is made late in the issue logic at the centre, and its gates stand at the FIFOs on
       the west and east edges, where the clock arrives earlier than at the registers. No slack on that input was
       recorded.
     - open
     - Timed at placement and after routing, with a class of its own in the path class report. The enable comes
       from registers and meets setup with +131.1 ps at SS and hold with +155.8 ps at FF in run 011, so the read
       clocks are gated and no earlier enable is needed.
     - ``make report-paths`` on runs 010 and 011 (fifo read gate enables)
   * - CG-3
     - The workload runs 32 flows in slots 0 to 31, so three of the four interval banks and one counter macro per
       tap see only the init writes, and the power and drop figures rest on that load.
     - minor
     - The locked testbench stays as it is. The integration notes say what load the power and drop figures
       rest on, and that a spread of flows over every bank draws more.
     - the power section of the integration notes
   * - CG-4
     - The bench took 39.9 s on a loaded machine against its 40 s budget in 1.0.
     - minor
     - Every sign-off record gives the bench time. A run over the budget is listed as a miss, and no run is
       dropped or shortened to meet it.
     - ``rtl_simulation_s`` in each sign-off record (19.7 s in the sign-off of 8b745b9)

Release 1.2 review
==================

The derivative ``whitethroat_i2`` was reviewed in the same way, from the requirements, the plan's section on
the derivative and the released project's RTL, testbench, flow and run records. The cases worked through were
two-range lists in operation, retirement and marks, the status register, init, the bypass, the wrapper top,
the flow and own checks on a second level, the outline, pin edges, insertion, IR, power, area and bench time.
The RTL works at two intervals and the tap pins fit the shorter edges.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D2-1
     - With 1.1's spacings, one tap's row of FIFOs and six big macros is 158.5 um, so both taps take 317 um and
       the centre 45 to 58 um more, against a 294.8 um core. The FIFO and flow-table columns (86 to 90 um) do
       not fit under an 84 um macro in 147 um, and a turned macro fails the flow's own gate.
     - serious
     - The 12 big macros stand alone in one row along the north edge (276.96 um with the channels, 2.7 um
       side gaps, 12.49 um centre gap), and the FIFOs, high-water files and flow table in the band of 63.4 um
       below, all in R0 or its mirrors. The tap pins start at the core's south edge.
     - floorplan check on runs 012 and 013 (62.0%, 30 macros, pin sides, orientations), and on run 013 the row
       and band (12 macros within a track of the north edge, smallest channel 11.95 um, centre gap 12.49 um,
       band 16.39 um under the row), ``runs/012-derivative-floorplan.rst``
   * - D2-2
     - At two ranges the hole-under-the-mark case ends with tap B's list at [3800,4300) and [5200,5300), so the
       next segment retires [4300,5200) as upstream loss and the event reads between 0 where the case expects
       1. The DR-10 loop fails the same way.
     - serious
     - Every hand-worked case fills its list from the interval count (``INTERVALS`` + 1 ranges to retire a hole)
       and takes its expected values for two and for four ranges. The bench takes the DUT and the count from
       its defines (``TLC_DUT``, ``TLC_INTERVALS``), whose defaults are ``whitethroat`` and 4. Run at two
       intervals unchanged, the 1.1 bench failed 15 checks.
     - the nine bench runs of both levels, and ``make bench-compare``, which held the default bench's printed
       lines to those of the 1.1 bench (commit e400f99) run for run in release 1.2, and since release 1.3 holds
       each level's bench to the 1.2 bench's lines (``tests/cases/bench_1_2``)
   * - D2-3
     - The macro placement looks for lane 1 in every bank, the reset X check and the scan shift simulation
       instantiate ``whitethroat`` at four intervals, the macro clock check expects 48 checkers and the flow
       settings fix the design name and netlist paths, so a reused check would pass on the wrong part.
     - serious
     - The level is a setting (``levels/*.mk``) of one flow and one set of checks. The derivative's macro
       placement is ``flow/macros_i2.tcl``. The reset X and scan checks take the top from the level and count
       its clock gates (108 against 116), and the macro clock check its 40 pins.
     - ``whitethroat`` rebuilt after every change to a shared script gives run 011's ``final.def``
       (7b52ce408a810296). Every own check passes on run 013 and fails on a damaged input of the derivative,
       the reset X and scan checks also on the four-interval top (``make LEVEL=whitethroat_i2 selftest``).
   * - D2-4
     - 1.1 grew from 5,838 um2 at synthesis to 7,874 um2 at sign-off, a factor of 1.35, so the 4,700 um2 that
       the floorplan assumes gives about 6,340 um2, over a goal of 6,000 um2.
     - serious
     - The goal is 6,500 um2 of standard cells, stated with the synthesis figure it assumes (4,679.9 um2).
     - ``cell_area_um2`` goal of the derivative's sign-off configuration (6,146.8 um2 in run 013's flow report)
   * - D2-5
     - The die bound given was the core's area. The rule gives a core of 43,465 um2 and a die of 45,394 um2, so
       a bound of 44,000 um2 fails by about 1,400 um2.
     - minor
     - The die goal is taken from the rule on the synthesized netlist (45,395 um2), and each figure says which
       area it is.
     - ``die_area_um2`` goal of the derivative's sign-off configuration
   * - D2-6
     - The model's own hand-worked check builds its lists with four ranges, so a two-range list's retirement
       and flags are never worked by hand.
     - minor
     - Two-range cases in the model's own check: fill, retire above and inside a hole, a segment far above the
       top range, the window passing the lower range, the trim, and tap B's flags below the mark, above it,
       below all and on a split hole.
     - the model's own check in every bench run of both levels, seen failing on a damaged expected value

Release 1.3 review
==================

ECO 1 of release 1.3 was reviewed in the same way, from the requirements, the plan with its section on the
ECO, the released project's registers unit, synthesis and scan scripts, constraints, testbench and run records,
and the sign-off command's help on frozen designs and ECOs. The cases worked through were the counter and its
read path, clear on read, reset, scan shift with new and spare flops, the new clock gate, the ``evt_tready``
budget, hold, insertion and skew, area, and the frozen and equivalence checks. The fixes are those of the
ECO's plan, and the last column names the check that covers each on both levels, with the figures of run
014 (``whitethroat_eco1``) from the clean-checkout sign-off of commit 18f5ad1. Run 015
(``whitethroat_i2_eco1``) of the same sign-off passed every one of these checks too: 458 cells removed and none
moved, 6,236.2 of 6,500 um2 with 18 spare groups, core skew 37.0 ps with the counter flops 9.6 to 18.7 ps
before the register mean.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - Run 011's core tree leaves 4 ps of skew (46.0 of 50 ps at SS) and 17 ps of insertion (362.6 of 380 ps),
       with its gates one level above their sinks. A gate fed from a leaf adds its clock-to-output delay and a
       buffer for about 33 loads, an estimated 35 to 50 ps at SS, to the counter's flops. The clock tree check
       then fails on skew and probably on insertion, and the scan hop into those flops takes the 14.2 ps of
       worst shift hold at FF.
     - serious
     - The stall is registered in an ungated flop beside the event queue, and the counter's gate is fed from
       the parent net of a leaf buffer of the registers unit's branch, level with the other gates.
     - clock tree check and shift hold on both ECO layouts: at ``whitethroat_eco1`` (run 014) core skew 46.4 ps
       and insertion 362.6 ps at SS, shift hold +15.1 ps at FF. The base's register gates hang on leaf nets, so
       the parent net puts the counter flops 23.8 to 27.0 ps before the register mean, not at it; a trial with
       the gate on the leaf net gave +8.8 ps (``runs/014-eco1.rst``)
   * - E1-2
     - The floorplan check counts every scan flop and reports those on no chain. About 49 spare groups of two
       flops each leave about 98 flops off the 16 chains, so the check fails, and their tied clocks and inputs
       can fail the sign-off's constraint and structure checks.
     - serious
     - The own checks count spare cells apart and require them unclocked and unloaded. Each ECO configuration
       lists them, with the reason, where its structure and equivalence settings need it.
     - floorplan check (308 spare cells tied and unloaded at run 014) and sign-off of both ECO configurations
       (structure and equivalence needed no entry for the spares), the floorplan check seen failing on a clocked
       spare flop, and the flow gate, which counts tied spare flops apart and fails on one taken off its tie
   * - E1-3
     - The frozen table's placement item fails on any start cell that moves or is removed. STATUS bit 8 goes
       from 0 to 1 and address 0x04 leaves the read multiplexer's default branch, so some of its cells are
       replaced, and a goal on removed cells cannot waive a failed keep item.
     - serious
     - The replaced cells stand in the frozen table's except list with their reason. Removed cells are held to
       that list and moved cells to none.
     - frozen check of both ECO configurations: 435 cells removed at run 014, each listed in
       ``signoff/whitethroat_eco1.removed.toml``, none moved
   * - E1-4
     - Synthesis flattens the design and maps plain flops, and the layout adds the scan flops, lockup latches,
       scan output gates, 767 gate copies and the clock and hold buffers. A netlist of the whole patched RTL
       given to the routed base therefore differs everywhere, and the cells that survive cannot be named in
       advance.
     - serious
     - The patched RTL is synthesized in a run of its own, and ``scripts/eco_splice.py`` splices the next-state
       cones of the new registers and of the 32 registers whose next state changes into the base's final
       netlist, with the new flops as scan flops, and removes the cells that they leave dead. The base's read
       multiplexer has no boundary of its own in the flat netlist, so the splice works at registers, not at the
       unit's ports. Equivalence proves the ECO netlist against the whole patched RTL synthesized afresh.
     - equivalence check of both ECO configurations (EQUIVALENT at run 014), and the ECO's figures of added and
       removed cells
   * - E1-5
     - ``whitethroat`` signed off at 7,873.7 um2 of standard cells against its 8,000 um2 goal, which leaves
       126 um2. From the kit's cell sizes, 1% of spares take about 79 um2 and the counter about 43 um2 after
       1.1's growth from synthesis to sign-off, about 122 um2 together.
     - serious
     - Spares take about 0.5% of the standard-cell area, one group about every 50 um, and no goal moves.
     - cell-area goals of both ECO configurations: 7,946.2 of 8,000 um2 at run 014 with 28 spare groups
       (44.1 um2, 0.56%)
   * - E1-6
     - The lock requires each configuration to include the locked limits file of its own name, so an ECO
       configuration that includes its level's file fails.
     - minor
     - ``signoff/whitethroat_eco1.toml`` and ``signoff/whitethroat_i2_eco1.toml`` include
       ``whitethroat_eco1.limits.toml`` and ``whitethroat_i2_eco1.limits.toml``, which equal their levels'
       files.
     - lock check of both ECO configurations (passed at run 014)
   * - E1-7
     - ``evt_tready`` leaves 364 ps (709 less 320 and 25 ps), and the read multiplexer stands by the ring at the
       north centre, about 180 um from the south port, so a counter beside it puts the port's path across the
       block.
     - minor
     - The stall is registered beside the event queue, and the count trails the ports by exactly two core
       cycles, as the interface specification states.
     - path from ``evt_tready`` in the path report of both ECO layouts, and ``make check-stall-trail``, which
       proves the two-cycle trail on the RTL
   * - E1-8
     - The record check has no rows for the new configurations, and the testbench's checks of STATUS and of
       address 0x04 reading 0 change with the function.
     - minor
     - The first clean-checkout pass of each ECO configuration records its figures. The testbench patch changes
       the two checks and moves the unused-address check to 0x05 and 0x1F.
     - the patched testbench (9 of 9 runs at both levels, ``make bench-compare-eco``) and the first
       clean-checkout pass of each ECO configuration, which wrote its figures

Release 1.4 review
==================

The speed grade was reviewed from the requirements, the plan with its section on the grade, the earlier
findings, the run records 009 to 014, the specification (timing budgets, macro clock lead, margins,
synchronizer chains, ECO 1), constraints, sign-off configurations, levels, ECO patches, testbench, flow
settings, the locked limits and the sign-off command's help, with the faster clock worked through them. The
last column names the run or check that covers each finding at ``whitethroat_1500``. Run 016 is run 014 timed
at 0.667 ns, runs 017 and 018 are the first layouts of the grade, and run 019 is the grade's layout from the
clean-checkout sign-off of commit f5192a5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SG-1
     - The interval read data lands at about -38 ps without lead at 0.667 ns on the flow's report, and the
       lead, which moves by up to 10 ps between builds, can give none of it.
     - serious
     - The interval macros hold each range's end in place of its length, so the start-plus-length add leaves
       the read path, inside the latency and the loop. The lead request stays at 26 ps, and a pin that leads
       by more than 25 ps as the flow reads it gets a buffer ahead of its gate.
     - run 016 (-21.7 ps, -38.0 ps without lead on run 014), run 018 (+42.6 ps, +10.6 ps without lead),
       run 019 (+35.9 ps, +27.8 ps without lead, the least over its endpoints +12.1 ps); ``make check-interval-word`` proves the read value of every written word unchanged
   * - SG-2
     - The flow-table inputs land at +7 ps, under the 10 ps margin.
     - serious
     - The flow table's macro clock pins are asked for 8 ps of lead in place of 20 ps.
     - class table of run 019 (+53.2 ps at SS, +65.3 ps without lead, hold at FF +22.4 ps) and the hold report (hold cells 3.76% at every corner)
   * - SG-3
     - Rewriting ``rtl/`` and ``tb/`` for the grade breaks 1.3's rebuild at the head and the lock at its
       commit.
     - serious
     - The released levels keep ``rtl/``, ``tb/`` and ``eco/``. The grade is built from its own copy with
       ECO 1's patches and then ``speed/rtl.patch`` (``make speed-src``), and the constraints take the period
       from the level.
     - clean-checkout ``make signoff`` of commit f5192a5: runs 011, 013, 014 and 015 rebuilt byte for byte, and
       the lock check of every configuration
   * - SG-4
     - Run 011's class report has no register-to-register class.
     - minor
     - The path class report gains classes for engine cycles 7 and 8, the engine's other flops, each unit and
       the reset synchronizers, each with the slack without lead.
     - run 016 (the class table of run 014 at 0.667 ns) and the same table of run 019
   * - SG-5
     - The bench's cycle checks stood in files that the lock did not hold.
     - minor
     - The lock holds ``tb/whitethroat_tb.sv``, ``eco/tb.patch`` and the model's own check, and the grade's
       bench is its copy's, unchanged.
     - lock check of every configuration; the bench of run 019 (9 runs, 749.63 M/s)
   * - SG-6
     - A cell-area goal of 8,500 um2 contradicted "every target of 1.3".
     - minor
     - 8,500 um2 is the grade's own goal, run 014's 7,946.2 um2 and about 7%.
     - goals of ``signoff/whitethroat_1500.toml`` (7,791.3 um2 at run 019)
   * - SG-7
     - The buffer below each gate was measured on the tap FIFO branches only.
     - minor
     - The clock tree check traces every tree by level. The flow makes every clock gate a leaf of the tree,
       sized for its load, so no buffer stands below a gate.
     - clock tree check of run 014 (564 buffers below 214 core gates, 19.5 to 32.3 ps) and of run 019 (none);
       the register gates hang at two levels at run 019, listed in ``signoff/pending``
   * - SG-8
     - The flow's IR report has little headroom at a faster clock.
     - minor
     - The drop is read in each trial. It stayed under 2.8% on both rails, so the grid is unchanged.
     - IR of runs 017 (2.72 / 2.91%), 018 (2.25 / 2.27%) and 019 (2.21 / 2.21% by the flow, 0.97 / 1.39% at sign-off)
   * - SG-9
     - The flow names the design after the level, and the floorplan check finds its level file by the block's
       name.
     - minor
     - The design and the LEF macro keep the name ``whitethroat``, and the flow's folders and the floorplan
       check take the level from the make call.
     - LEF comparison with 1.3's views (pins and outline equal) and the floorplan check of run 019
