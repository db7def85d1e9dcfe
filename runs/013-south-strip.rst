Run 013: a strip of rows below the band
=======================================

Run 013 is run 012's flow with one change: the FIFO, mark store and flow-table macros stand 2.7 um above the
core's south edge (``south_strip`` in ``flow/macros_i2.tcl``), so that six rows run below them along the
whole south edge. They now stand at y = 4.896 um, the upper ways at 27.552 um. The row, the pins, the outline
and every x position are those of run 012. It was built
through ``make LEVEL=whitethroat_i2 final`` on four threads in a build folder of its own, beside run 012's.

Cause and fix
-------------

Run 012 left two things that the strip was meant to mend:

- The global route left 31 edges one track over on M6 at the edges of the mark store and flow-table columns.
  Over a macro only M6 carries horizontal wires, so the strip was to give them a way under the columns on M2
  and M4.
- 28 event pins and ``core_clk`` faced the bottom of the flow-table columns, and the legalizer moved the core
  clock mux 7.8 um off its port into the event gap.

The ports are mended. The core clock mux stays at its port, at (177.98, 2.16) um, and every south pin faces
rows. The overflow is not: the global route leaves 34 edges over (M6 27, M4 5, M2 2). Those at the flow
table's inner edges beside the event gap (x = 110, 111 and 172 um) stay, and most of the others now lie in the
mark store channels (x = 67 and 231 to 233 um). The crossing traffic is therefore between the event
gap and the two halves of the flow table, over which the lookup logic is split, and not along the south edge.

The drop on VDD fell from 2.81% to 1.97%, with its worst node now in the event gap at (146.2, 25.1) um. The
rows that start at the back of ways 2 and 3 are the same stub as in run 012 and read 1.62% here. Run 012's
worst node came from a repair buffer that landed at the end of that stub, not from the strip, and a later
build can put one there again.

Figures
-------

==================================  ==========================  ==========================
figure                              run 012                     run 013
==================================  ==========================  ==========================
setup at SS, sign-off               +28.2 ps                    +38.1 ps
hold at SS, func / shift            +44.4 / +44.4 ps            +47.5 / +33.9 ps
hold at TT, func / shift            +29.0 / +28.7 ps            +31.5 / +24.2 ps
hold at FF, func / shift            +11.0 / +11.0 ps            +13.5 / +13.5 ps
setup at placement                  +19.4 ps                    +23.3 ps
core insertion at SS                292.3 ps                    301.8 ps
core skew at SS / TT / FF           31.7 / 26.7 / 25.3 ps       37.0 / 29.5 / 25.8 ps
tap insertion at SS, A / B          197.0 / 208.3 ps            185.1 / 185.6 ps
hold buffers and delay cells        3.34%                       4.19%
SLVT share of cells                 8.15%                       10.20%
global route, edges over            31                          34
router DRC                          0                           0
static IR drop, VDD / VSS           2.81 / 2.57%                1.97 / 1.84%
cell area                           6,112.8 um2                 6,146.8 um2
==================================  ==========================  ==========================

Setup and hold are the sign-off command's slack items (``--only slack,electrical``, both passed on each
layout). The insertion, skew, hold-buffer and SLVT figures are the own checks, and the rest the flow's reports.
On run 013::

  setup/func/SS   0.038126 ns, ...g_bank[0].g_lane[0].u_sram.u_macro/rd_out[32] to ...u_engine_a.base_end_s7[31]
  hold/func/FF    0.013478 ns, ...u_tapb_fifo.stage_desc[155] to ...u_tapb_fifo.g_part[2].u_ram.u_macro/wdata_in[27]
  hold/shift/TT   0.02422 ns, ...u_engine_a.slot_s9[0] to ...u_engine_a.count_recent[97]/SI

  FLOORPLAN CHECK PASS: utilization, outline, keep-outs, macro orientation, pin sides, 16 scan chains, ...
  CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
  HOLD BUFFERS PASS: 4.19% of standard-cell area at fast, func (limit 6.0%), worst hold slack 15.1 ps
  VT SHARE PASS: SLVT 10.20% of cells (limit 28%), 9.05% of area
  FLOW GATE PASS: .../whitethroat_i2/base/5_route.odb
  LAYOUT SELFTEST PASS: floorplan fails on its damaged input as expected

Run 013 is the derivative's layout from here on. Both layouts meet every target of the level, and run 013
leaves more margin on hold at FF (3.5 ps over the 10 ps against 1 ps) and under the drop limit, and its south
ports face rows. Its hold buffers rose from 3.34% to 4.19% of the cell area, which we have not traced.

Open
----

- The global route still leaves 34 edges one track over the derated capacity, which detailed routing clears.
  The lookup logic sits in both flow-table channels and in the event gap between them. A floorplan that
  brings all eight ways around one place was not tried.
- Hold at FF is 3.5 ps over the margin in sign-off, on the write data of a tap B FIFO file.
- The drop depends on which cells land at the ends of the stub rows beside the flow table's inner edges, as
  runs 012 and 013 show.

Not run on this layout: the early sign-off, equivalence, the scan shift simulation, the views, power and the
rest of the sign-off command.
