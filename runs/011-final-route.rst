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
The tap trees are 60 to 90 ps later than in run 009 at SS. Their only gated sinks are the FIFO write clock
pins, and we have not found which branch sets their insertion.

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
