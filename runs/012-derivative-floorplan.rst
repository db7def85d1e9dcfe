Run 012: floorplan of the derivative whitethroat_i2
===================================================

Run 012 is the first layout of ``whitethroat_i2``, the two-interval derivative of release 1.2. It was built
through ``make LEVEL=whitethroat_i2 final`` on four threads, with the level's own macro placement
(``flow/macros_i2.tcl``) and the settings of ``levels/whitethroat_i2.mk``. Synthesis gives 28,340 cells of
4,679.9 um2 and 30 macros of 22,271.0 um2. The outline rule of the floorplan step (2:1, 62% at the start)
then gives:

=====================  ==============================
core                   294.84 x 147.42 um, 43,465.3 um2
die                    299.16 x 151.74 um, 45,394.5 um2
utilization at start   62.0%
after routing          66.0% (6,407.2 um2 of cells and taps)
=====================  ==============================

Floorplan
---------

An 84 um macro no longer stacks on another in a 147 um core, so the twelve 256x128 macros stand in one row
along the north edge. Everything else stands in the band of 63.4 um below the row.

- Row. From the west edge, tap A's banks 0 and 1, banks 2 and 3, and counters 0 and 1 form three pairs. The
  two macros of a pair face each other across a 12 um pin channel, and the pairs stand back to back, 1.08 um
  apart. The row is flipped, so that the clock pins are at its bottom, toward the band. Tap B's six mirror
  them about the centre line.
- Side gaps. The row starts 2.7 um from each side edge. The tap pins span 84.2 um and the band only 62.3 um
  of rows, so the top 49 tap pins, with the tap clock, stand beside the row. The gap gives their wires and
  the tap clock mux rows beside the ports, and the clock tree hook left the mux where it put it, at (2.16,
  86.41) um. Without the gap the nearest rows would be in the first pin channel, 18 um east.
- Centre gap. The two halves of the row leave 12.49 um at the north centre for the ring node and bridge. The
  55 ring and test pins span 23.3 um, so 13 of them on each side stand over the back of a counter macro.
  The macros block M1 to M4 only, and those wires run on M5 to M7.
- Band. In each south corner the three FIFO files stand side by side against the side edge. The outer two
  face a 12 um pin channel, and the third stands back to back with the second and faces the core across
  11.64 um. A pair of mark store files, then two columns of flow-table ways facing a pin channel, follow
  toward the centre. The two halves of the flow table leave a gap of 44.79 um at the south centre for the
  event queue, by its ports.

West half, as placed (the east half is mirrored about x = 149.58 um):

================================  ==========  =======  ===========  ================
macro                             x (um)      y (um)   orientation  pin edge faces
================================  ==========  =======  ===========  ================
interval bank 0                   4.860       65.544   R180         east
interval bank 1                   33.534      65.544   MX           west
interval bank 2                   51.354      65.544   R180         east
interval bank 3                   80.082      65.544   MX           west
counter 0                         97.848      65.544   R180         east
counter 1                         126.576     65.544   MX           west
FIFO part 0                       2.160       2.160    MY           east
FIFO part 1                       22.626      2.160    R0           west
FIFO part 2                       31.968      2.160    MY           east
mark store file 0                 51.840      2.160    MY           east
mark store file 1                 72.306      2.160    R0           west
flow table ways 0 and 1           81.756      2.160    MY           east
flow table ways 2 and 3           110.430     2.160    R0           west
================================  ==========  =======  ===========  ================

The second way of each column stands at y = 24.864 um. The register files move by whole sites, by up to
0.12 um here, so that an M5 track lies just outside their pin edge. The mirrored twins of mark store files 1
and 0 are files 2 and 3, and those of ways 0 to 3 are ways 6, 7, 4 and 5.

Pins keep their sides and order. The south and north pins are centred as in ``whitethroat`` (events 121.3 to
177.9 um, ring and test 137.9 to 161.2 um). The level setting ``LEVEL_TAP_PINS = south`` starts the tap pins
at the core's south edge, so that they run from y = 2.16 to 86.41 um: 65 of them stand beside the back of the
corner FIFO, 82 face the band and 49 face the side gap. The level has no south engine row, so
``LEVEL_ENGINE_BANDS = 0``, and the low-density rows over the flow table are now one area for each pair of
facing columns (76.36 to 132.55 um and 166.54 to 222.78 um), so that the event gap keeps its full density.

Figures
-------

==================================  ==============================  ===================================
target                              run 012                         source
==================================  ==============================  ===================================
setup at SS, 10 ps                  +28.2 ps (func)                 sign-off, slack items
hold at SS, TT, FF, 10 ps           +44.4, +28.7, +11.0 ps          sign-off, slack items, both modes
setup at placement, within 35 ps    +19.4 ps                        flow, placement summary
core insertion, 380 ps              292.3 ps at SS                  own clock tree check
tap insertion, 380 ps               197.0 ps (A), 208.3 ps (B)      own clock tree check
skew, 50 ps at every corner         31.7 / 26.7 / 25.3 ps (core)    own clock tree check, SS / TT / FF
hold buffers and delay cells, 6%    3.34% at every corner           own hold-buffer check
SLVT, 28% of cells                  8.15%                           own VT check
global route overflow               31 gcell edges                  flow, global route
router DRC                          0                               flow, detailed route
static IR drop, 3%                  2.81% VDD, 2.57% VSS            flow's own drop analysis
cell area, 6,500 um2                6,112.8 um2                     flow's final report
==================================  ==============================  ===================================

From the sign-off command's slack items on this layout (``--only slack,electrical``, both passed)::

  setup/func/SS   0.02819 ns, ...g_bank[1].g_lane[0].u_sram.u_macro/rd_out[125] to ...u_engine_a.base_valid_s7[1]
  hold/func/FF    0.010988 ns, ...u_lookup.u_table.write_data[30] to ...g_way[0].u_ram.u_macro/wd_in[30]

The flow's own timing gave +27.0 ps setup at SS and +14.1 ps hold at FF on the same paths class by class
(``make report-paths``). The core clock's tree takes 21,330 um of wire (30,359 um in ``whitethroat``), and its
latest registers after the tree was built are the ring bridge's, at the north centre, about 140 um from the
root.

Own checks on run 012::

  FLOORPLAN CHECK PASS: utilization, outline, keep-outs, macro orientation, pin sides, 16 scan chains, ...
  CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
  HOLD BUFFERS PASS: 3.34% of standard-cell area at fast, func (limit 6.0%), worst hold slack 14.1 ps
  VT SHARE PASS: SLVT 8.15% of cells (limit 28%), 7.85% of area

The floorplan check now also takes the level from the layout's design name and holds the macro count to that
level's settings. On the damaged copy of this layout that the self-test writes, it failed as it must::

  floorplan_check: MISS utilization at the start 73.5% is not 62% +/- 2
  floorplan_check: MISS the layout holds 30 macros, the level whitethroat has 38
  floorplan_check: MISS u_tlc.u_tapa_fifo.g_part\[0\].u_ram.u_macro (R0) turns its pins west, away from ...
  floorplan_check: MISS port tapa_valid is on the east edge, not west
  floorplan_check: MISS scan chain 3 branches into 0 chain loads at net scan_in[3]
  floorplan_check: MISS a signal wire above M7: NEW M8 ( 154053 137004 ) ( 156053 * )
  FLOORPLAN CHECK FAIL: 10 misses

``whitethroat`` was built again through ``make final`` with the changed shared scripts (pins, placement hooks,
floorplan check and the macro placement procedures that both levels now source), and its ``final.def`` has
run 011's sha256 (7b52ce408a810296).

Weak points
-----------

- The global route leaves 31 gcell edges one track over the derated capacity (M6 27, M4 3, M2 1), and
  detailed routing cleared them in six iterations. They lie at the pin and back edges of the mark store and
  flow-table columns (x = 72, 81, 110, 172 and 188 um, y = 5 to 52 um). Over a macro only M6 carries
  horizontal wires, and the FIFOs' read data and the lookup logic cross the columns there.
- The worst drop on VDD (2.81%, 0.19% under the limit) is at (128.5, 36.5) um, on the rows that start at the
  back of ways 2 and 3 beside the event gap. Their first M5 strap stands 3.8 um east of the row end, against
  1 um at the mirrored edge, so these rows are a stub like those that the low-density rows over the flow
  table are meant to relieve.
- Hold at FF is +11.0 ps in sign-off, 1 ps over the specification's margin, on the write data of flow-table
  way 0. The flow's own timing read +14.1 ps on the same path.
- 28 event pins and ``core_clk`` face the bottom of the flow-table columns, so their wires run in the 2.16 um
  margin below the macros, and the legalizer moved the core clock mux 7.8 um west into the event gap. Run 013
  raises the band's macros by a strip of rows for this and for the overflow.

The flow gate passed on this layout (``FLOW GATE PASS``, hold at FF +12.1 ps in its own timing). Not run: the
early sign-off, equivalence, the scan shift simulation, the views, power and the rest of the sign-off
command.
