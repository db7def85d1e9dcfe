Run 011: final route of release 1.1
===================================

Run 011 is run 010's flow with two changes. The event queue holds its 16 gated entries in a packed array
(commit 32f63c0), because the sign-off RTL reader took the unpacked array, written on 16 gate clocks, for one
memory and stopped. Synthesis gives the same cells under other register names, so placement and the tree came
out differently. That layout read 3.65% on VSS in the flow's own drop analysis, at the channel between the flow
table's columns, where the hash unit's XOR trees had moved. The low-density rows now span the whole flow table,
channel included (commit 8b745b9).

It was built through ``make final`` on four threads in a worktree and again by the clean-checkout ``make
signoff`` of commit 8b745b9, and both gave the same ``final.def`` (sha256 7b52ce408a810296). Synthesis gives
36,770 cells with the 38 macros, and the layout holds 50,676 placed cells.

Own checks on run 011, from the clean-checkout run::

  HOLD BUFFERS PASS: 4.37% of standard-cell area at fast, func (limit 6.0%), worst hold slack 17.6 ps
  HOLD BUFFERS PASS: 4.37% of standard-cell area at fast, shift (limit 6.0%), worst hold slack 14.2 ps
  VT SHARE PASS: SLVT 20.57% of cells (limit 28%), 18.02% of area
  CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
  SCAN PASS: 16 chains, longest 617 flops, 1298 cycles, every clock gate open

==========================  ==================  ==================  ==================
figure                      slow                typical             fast
==========================  ==================  ==================  ==================
core_clk insertion, skew    362.6 ps, 46.0 ps   277.0 ps, 36.0 ps   230.0 ps, 30.5 ps
tapa_clk insertion, skew    246.2 ps, 22.3 ps   189.8 ps, 19.6 ps   159.3 ps, 18.2 ps
tapb_clk insertion, skew    225.2 ps, 19.1 ps   173.1 ps, 17.1 ps   145.2 ps, 16.8 ps
core macro pins ahead       3.7 to 26.4 ps
tap FIFO write clock pins   16.9 to 19.4 ps
==========================  ==================  ==================  ==================

The core skew of 46.0 ps at SS leaves 4 ps to the 50 ps that the block is built to, against 18 ps in run 009.
The tap trees are 60 to 90 ps later than in run 009 at SS, and the FIFO write branch sets that (see Tap clock
trees below).

Path classes at SS in func (``make report-paths``): setup +20.3 ps on the interval read data, gate enables
+93.6 ps, FIFO read gate enables +131.1 ps. At FF the gate enables hold by +58.4 ps and the FIFO read gate
enables by +155.8 ps.

The flow's own drop analysis reads 2.59% on VDD and 2.48% on VSS at SS. The global route leaves 118 gcell edges
over the derated capacity (369 in run 010), listed in ``signoff/pending``, and detailed routing ended with no
violation. The flow's final report gives 7,842.7 um2 of cells and sign-off 7,873.7 um2, since the two counts take in
different cell classes.

On the same layout in a worktree: the flow gate passed (``FLOW GATE PASS``, hold in shift at FF +11.9 ps in
its own timing), the early sign-off on the placed design passed its five checks, ``make views`` wrote every
view and read it back (``VIEWS CHECK PASS``, Liberty port figures within 0.6 ps of the block's), and ``make
equiv`` proved the routed netlist equivalent to the RTL once the 767 gate copies were taken back onto their
gates. Before that step, six jobs of the equivalence tool gave no answer (``tools/README.rst``).

Tap clock trees
---------------

We rebuilt run 009 from commit 4ce0129 in a worktree (``final.def`` sha256 61449c1cda02408b, as in its sign-off
record) and traced both tap clocks on it and on run 011, at SS in func mode on each layout's routed extraction,
from the port through the clock mux to every register and FIFO write clock pin. The port wire (4.5 and 6.7 um),
the port buffer and the mux cell are the same in both runs.

In run 009 each write clock pin had a BUFx12 of its own one level below the tree's root, and the registers were one
level deeper. In run 011 the pin stands behind its write clock gate, and the tree builder puts a BUFx12 between the
gate and the pin as the root of the gated net, although the gate is only 2 to 4 um from the pin. In the placed design
the gate drives the pin directly. The gate takes 20.1 to 27.4 ps and the buffer below it 29.0 to 29.6 ps. The gates
also hang one trunk level (tapb_clk) or two (tapa_clk) deeper than run 009's pin buffers. The tap sinks now reach the
south edge (44 of tap A's and 7 of tap B's below y = 40 um, none in run 009, the reset synchronizers of both taps
among them), and the root drives a single wire of 81 to 84 um to a first branch point at y = 61 um (tapa_clk) or
74 um (tapb_clk). The gates, at y = 73 to 132 um beside their macros, are fed back north from there. The write pins
are asked for 20 ps ahead of the registers, so the tree builder delays every register branch to follow them, with 5
to 7 buffers after the mux instead of 3. The pins stay 17 to 19 ps ahead of the register mean (15.9 to 20.0 ps in
run 009).

Arrivals at SS in ps, midway between early and late:

==============================  ==============  ==============  ==============  ==============
point                           tapa_clk, 009   tapa_clk, 011   tapb_clk, 009   tapb_clk, 011
==============================  ==============  ==============  ==============  ==============
clock mux output                67.3            55.7            66.1            57.9
tree root output                101.0           81.6            102.8           84.8
tree buffers before pin, gate   2               4               2               3
write clock gate output                         192.4 to 194.2                  174.2 to 175.7
buffer below the gate                           221.5 to 223.8                  203.8 to 205.3
FIFO write clock pins           137.1 to 139.7  223.8 to 226.3  142.6 to 144.9  206.2 to 207.1
tree buffers before register    3               7               3               5 or 6
registers                       150.9 to 156.5  228.0 to 246.2  160.5 to 163.8  221.3 to 225.2
tree buffers, levels, wire      26, 5, 462 um   46, 9, 878 um   24, 5, 561 um   25, 8, 778 um
==============================  ==============  ==============  ==============  ==============

The last row is the tree builder's own summary in the clock tree log. Against run 009 the write pins of tapb_clk
arrive 63 ps later. The extra trunk level adds about 29 ps, the gate 20 ps and the buffer below it 30 ps, while the
shorter wire from the mux to the root (11.8 against 36.2 um) and the lighter root take about 18 ps off. Those of
tapa_clk arrive 87 ps later, because the trunk from the root to the last buffer ahead of the gates takes 85 to
88 ps, against 34 to 36 ps to run 009's pin buffers, and the gate of part 0 is an RVT ICGx5 at 27.4 ps. Those two make
up most of the 21 ps by which tapa_clk is now later than tapb_clk. The latest tapa_clk register is
``u_core_reset_tapa.stage[0]`` at (133.8, 3.0) um, which a branch along the south edge reaches 1.9 ps after the FIFO
registers, so it does not set the insertion.

The same buffer stands below each of the 48 macro clock gates (28.6 to 32.3 ps at SS) and below 157 other gates. We
did not trace the core tree, so its share of the core insertion of 362.6 ps is not known.

With the tap reset synchronizers on the south edge, the two stages of ``u_core_reset_tapa`` stand 115 um apart, at
(133.8, 3.0) and (19.3, 2.2) um, and the path between them holds setup by 663.8 ps at SS, against 899.3 ps in run
009. That is the time left for the first stage to settle. It breaks no target.

Not checked: the trees at TT and FF, and a tree built without the buffer below the gates or with the tap sinks back
beside their ports, so the shares above are read off the two layouts and were not tried. We did not look into why
placement moved the tap sinks south.
