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
