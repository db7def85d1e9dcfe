Run 010: the gated netlist of release 1.1
=========================================

Run 010 is the first layout of release 1.1, which gates the clocks of the 38 macros and of 68 register groups.
It was built from commit a7dea5e through ``make final`` on eight threads, and the same flow on four threads gave
the same layout (``final.def`` sha256 c43f6c13bb9390e4). Synthesis of the gated RTL (commit 857987a) gives
36,770 cells and 5,838.2 um2 of standard cells, against 45,735 cells and 6,675.7 um2 for 1.0, and the outline
derived from it is a core of 356.40 x 178.20 um in a die of 360.72 x 182.52 um (65,839 um2).

Trials
------

Each trial is a whole flow on the gated netlist, judged on the flow's final report and the own checks. The
first gated layout missed the area and the core insertion, and each later trial took one cause away.

=====  ============================================  =========  ==============  =============  ========  ==============
trial  change                                        cell area  core insertion  hold           FF hold   drop VDD / VSS
=====  ============================================  =========  ==============  =============  ========  ==============
A      gated netlist on the 1.0 flow                 8,011 um2  361 ps          9,139 buffers  -4.7 ps   2.61 / 2.98%
B      chains keep each gate's flops together        7,955 um2  not read        5,826 buffers  +11.2 ps  not read
C      B with the tree builder's own gate copies     7,894 um2  392 ps          5.93%          +11.3 ps  not read
E      B with a gate copy for every 24 flops         7,950 um2  327 ps          5.01%          +9.7 ps   2.92 / 3.20%
L      E with the DC gates barred                    7,940 um2  not read        5,923 buffers  +10.5 ps  3.00 / 2.97%
M      L with the HB delay cells freed               7,728 um2  394 ps          3,752 buffers  +6.6 ps   2.75 / 2.54%
main   M with a 15 ps hold margin                    7,818 um2  393 ps          5.86%          +10.8 ps  2.64 / 2.60%
Q      main with a gate copy for every 12 flops      7,908 um2  336 ps          6,431 buffers  not read  3.03 / 2.93%
010    Q with low density at the flow table's edges  7,761 um2  370 ps          4.42%          +15.9 ps  2.05 / 2.14%
=====  ============================================  =========  ==============  =============  ========  ==============

Hold is the own hold-buffer check's share where it was run, otherwise the count of hold buffers. FF hold is
the flow's final report. The
insertion is the own clock tree check at SS. A trial that changed only the tree builder's options or the
placement moved the core insertion by up to 60 ps, so a single trial is read for its cause, not its figure.

- Trial A. The scan chains were stitched by location alone, so a chain crossed between the gated branches of
  the event queue's 16 entries at almost every flop. The branches' clocks arrive apart, and shift hold took
  6,038 buffers on scan inputs, against 1,508 in run 009. Stitching each gate's flops together (trial B) brought
  them to about 1,800.
- Trial C. A gate drove up to 398 flops spread over its unit, so the tree below it took three levels and about
  100 ps at SS, and the core insertion reached 392 ps. The tree builder's own copies did not split the groups far
  enough. Copying each gate for clusters of its flops before the chains are stitched (trial E) put a gate one
  level above its sinks and brought the insertion to 327 ps.
- Trials L and M. The resizer took the DC gates, which take twice the area of ICGx5, and hold repair with
  buffers alone spent 5 to 6.2% of the area. Barring the DC gates halved the gates' area to 142 um2. Freeing the
  kit's HB delay cells, which give about twice the delay of a buffer for the area, took the hold buffers from
  5,923 to 3,752 (trial M). The weaker gates needed a buffer below most copies of 24 flops, and the insertion rose to 394 ps again.
  Copies of 12 flops (trial Q) drive their flops directly and brought it to 336 ps.
- Drop. The flow's own analysis, with its default activity, read 3.0 to 3.2% at one rail stub at a time. Each
  worst node stood on the rows that end at an outer edge of the flow table, where the last M5 strap can be a
  whole strap pitch from the macro, and the hash unit's XOR trees had gathered there. A strip of one strap pitch
  along each outer edge, kept at 30% density in global placement, took the worst drop to 2.05% on VDD and 2.14%
  on VSS. A wider strip on the west edge alone (24 um at 50%) had only moved the worst node.

Figures
-------

Own checks on run 010, all passing::

  HOLD BUFFERS PASS: 4.42% of standard-cell area at fast, func (limit 6.0%), worst hold slack 16.4 ps
  HOLD BUFFERS PASS: 4.42% of standard-cell area at fast, shift (limit 6.0%), worst hold slack 16.0 ps
  VT SHARE PASS: SLVT 19.34% of cells (limit 28%), 16.58% of area
  CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
  FLOORPLAN CHECK PASS: utilization, outline, keep-outs, macro orientation, pin sides, 16 scan chains, ...
  SCAN PASS: 16 chains, longest 617 flops, 1298 cycles, every clock gate open

==========================  ==================  ==================  ==================
figure                      slow                typical             fast
==========================  ==================  ==================  ==================
core_clk insertion, skew    370.4 ps, 44.3 ps   285.6 ps, 36.3 ps   238.9 ps, 33.8 ps
tapa_clk insertion, skew    198.1 ps, 21.8 ps   153.0 ps, 18.0 ps   128.3 ps, 15.5 ps
tapb_clk insertion, skew    190.8 ps, 18.9 ps   144.2 ps, 15.2 ps   119.7 ps, 14.3 ps
core macro pins ahead       10.2 to 26.4 ps     8.2 to 21.4 ps      6.9 to 20.7 ps
==========================  ==================  ==================  ==================

The tree holds 883 clock gates (116 in the netlist and 767 copies), with 7,147 of the 9,181 core registers, all
42 core macro clock pins, the 6 tap FIFO write pins and 80 of the 196 ring registers behind them.

The hold buffers and delay cells are 4,669 hold buffers (HB1xp67 3,887, HB4xp67 389, HB2xp67 341, HB3xp67
50, BUFx2 2) and 832 delay cells that the port buffering and repair placed under other names, 344.3 um2 in all.
Seven of them, 0.4 um2, stand before clock gate enables.

Path classes at SS in func, from ``make report-paths``::

  max  setup to core_clk       23.0 ps  u_engine_b.g_bank[3].g_lane[0].u_sram.u_macro/rd_out[97] (333.0)
                                        -> u_engine_b.base_end_s7[59]$_DFF_P_/D (350.1)
  max  gate enables            95.2 ps  u_lookup.slot[9]$_DFF_P_/QN (353.5)
                                        -> u_engine_b.g_bank[0].g_lane[0].u_sram.u_gate.u_cell/ENA (274.0)
  max  fifo read gate enables 118.1 ps  u_ring_bridge.state[0]$_DFFE_PP_/QN (353.8)
                                        -> u_tapa_fifo.g_part[0].u_ram.u_read_gate.u_cell/ENA (284.4)

At FF, the gate enables hold by +64.0 ps and the FIFO read gate enables by +167.8 ps.

The global route leaves 369 gcell edges over the derated capacity (42 in run 009), listed in
``signoff/pending``, and detailed routing ended with no violation. The cell area is 7,761.2 um2 in the flow's
final report.

Not run on this layout before the sign-off run: the flow gate, the equivalence check and the views.
