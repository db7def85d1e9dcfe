Size and the interval count
===========================

The requirements plan about 78,000 cells and 38 SRAM macros, with four
intervals a flow and two to six accepted. We synthesized the RTL of commit
e955917 at SS with both settings that keep the plan's memory layout near it.
Figures are synthesis's own count (``make synth``, report ``cells.txt``);
the six-interval run used the same script and constraints with only the
default of ``INTERVALS`` changed.

=========  =======  =========  ===========  ======  =================
INTERVALS  cells    registers  cell area    macros  core clock
=========  =======  =========  ===========  ======  =================
4          42,656   9,186      38,960 um2   38      -6 ps estimated
6          54,526   10,262     51,484 um2   46      -66 ps estimated
=========  =======  =========  ===========  ======  =================

Six intervals come nearer the planned cell count but add eight SRAMs and miss
the clock by 9.4% at synthesis, on the wider merge in cycle 8
(``u_engine_b.clamp_s8`` to ``recent_start``). We keep four, which gives
exactly the 38 macros of the plan.

The count stays well under 78,000 at four intervals, and we neither pad the
design nor cut its function to reach it. The registers, named by their
instance, are made up as follows. The rest, about 33,400 cells, is the
engines' merge and compare logic, the lookup's compares and the muxes of the
queue and FIFOs, which flat synthesis leaves without names.

======================  =========
unit                    registers
======================  =========
event queue             2,343
engine, tap A           2,117
engine, tap B           2,106
flow lookup             1,174
tap FIFOs (each)        475
ring bridge and node    383
other                   113
======================  =========

The layout flow then adds scan flops in place of the plain ones, lockup
latches, the clock trees, hold buffers and timing repair. Run 001 placed
51,206 cells after repair from an earlier netlist.

The specification's cell limit of 156,000 is a ceiling, twice the planned
estimate, because synthesis settings alone move the count by half. The
planned size is corrected to the measured count: 45,773 cells at synthesis
of commit 16ca3e0 and 55,134 after layout in run 003, with 38 macros.

Two intervals (whitethroat_i2)
------------------------------

The requirements expect that at two intervals about a third of the cells and
eight macros go, at the same rate. We synthesized the derivative (the
wrapper ``whitethroat_i2``, ``INTERVALS`` = 2) at SS from commit c2402c9 with
the script and constraints of ``whitethroat``, beside ``whitethroat`` from the
same RTL. Standard-cell area leaves out the macros.

==================  ===========  ==============  ========
figure              whitethroat  whitethroat_i2  change
==================  ===========  ==============  ========
cells               36,808       28,370          -22.9%
registers           9,863        8,787           -10.9%
standard-cell area  5,838.2 um2  4,679.9 um2     -19.8%
macros              38           30              -8
clock gates         116          108             -8
core clock          -26 ps       -5 ps           estimated
==================  ===========  ==============  ========

The macro count comes out as expected, but the cell count falls by 23%, not
by a third. Only the engines scale with the interval count. Their range
registers, compares and merge logic shrink from four ranges to two (engine
registers 4,235 to 3,159, unnamed logic 26,789 to 19,443), while the event
queue (2,362 cells), the flow lookup (1,864), the tap FIFOs (968), the ring
(395) and the registers and resets stay as they are. The engines' pipeline
also carries the descriptor, the flow slot and the counters through every
stage at any interval count.

We correct the derivative's planned size to the measured count, 28,370 cells
and 4,680 um2 of standard cells at synthesis with 30 macros, and neither pad
nor cut the design. The cell area matches the 4,700 um2 that the floorplan
estimate assumed, so the outline and the goal of 6,500 um2 after layout
(1.1 grew by a factor of 1.35 from synthesis to sign-off) stand.
