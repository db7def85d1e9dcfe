Run 008: route with the derived macro lead and the band fix
===========================================================

Run 008 is the flow of commit 4e5938b (macro pins asked 26 ps ahead on the interval macros and 20 ps on the
others, the engine band behind back-to-back macros at 20% density in global placement, setup repaired to 15 ps
and hold to 10 ps), built through ``make final`` on four threads from a netlist synthesized from the frozen RTL
(45,735 cells with the 38 macros). It is trial E of run 007, built again from the committed flow with the same
result. The checks and the path class report came from commit 3260890, whose flow files are the same.

Checks run on it: the own checks (hold buffers, Vt share, clock trees, reset, floorplan, scan shift), the flow
gate, equivalence of the routed netlist with the RTL and the check selftests. All passed::

  CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
  HOLD BUFFERS PASS: 4.46% of standard-cell area at fast, shift (limit 6.0%), worst hold slack 15.3 ps
  VT SHARE PASS: SLVT 18.54% of cells (limit 28%), 15.98% of area
  SCAN PASS: 16 chains, longest 617 flops, 1298 cycles
  FLOW GATE PASS: .../flow/results/asap7/whitethroat/base/5_route.odb
  EQUIV PASS: .../equiv/route

Clock trees
-----------

==========================  ==================  ==================  ==================
figure                      slow                typical             fast
==========================  ==================  ==================  ==================
core_clk insertion, skew    330.2 ps, 30.8 ps   253.8 ps, 25.9 ps   212.7 ps, 24.0 ps
tapa_clk insertion, skew    162.4 ps, 19.2 ps   122.8 ps, 15.6 ps   100.9 ps, 13.8 ps
tapb_clk insertion, skew    165.5 ps, 20.5 ps   124.9 ps, 17.2 ps   103.0 ps, 15.4 ps
core macro pins from mean   -18.8 to +4.6 ps    -16.6 to +0.7 ps    -15.7 to -2.0 ps
tap FIFO write clock pins   -19.7 to -17.0 ps   -15.8 to -13.2 ps   -13.6 to -11.1 ps
==========================  ==================  ==================  ==================

Every core clock macro pin but five (interval bank 1 lane 1 of tap B, counter macro 0 of tap A and the three FIFO
read clocks of tap B) lies within 30 ps ahead of the register mean at SS. Those five arrive 0.1 to 4.6 ps after
it. That costs nothing here: the worst interval read path has no lead and meets setup by 38.0 ps through the
repair margin.

Timing
------

From the path class report, one corner and mode a session. Setup at SS, in ps:

=====================  =======  ========
class                  SS func  SS shift
=====================  =======  ========
core_clk               +38.0
tapa_clk               +347.2
tapb_clk               +317.4
ring_clk               +491.0
scan_clk                        +4579.2
interval read data     +38.0
flow table inputs      +45.5
crossings (max delay)  +372.2
=====================  =======  ========

::

  max  setup to core_clk  38.0 ps  u_engine_b.g_bank[0].g_lane[1].u_sram.u_macro/rd_out[3] (317.6)
                                   -> u_engine_b.base_end_s7[91]$_DFFE_PP_/D (316.2)

Hold, in ps:

===========================  =======  ========  =======  ========  =======  ========
class                        SS func  SS shift  TT func  TT shift  FF func  FF shift
===========================  =======  ========  =======  ========  =======  ========
interval inputs              +93.9    +93.9     +52.6    +52.6     +29.4    +29.4
counter inputs               +100.4   +100.4    +49.9    +49.9     +22.4    +22.4
flow table inputs            +83.9    +83.9     +42.6    +42.6     +19.6    +19.6
high-water write inputs      +102.1   +102.1    +54.5    +54.5     +25.8    +25.8
high-water read inputs       +127.9   +127.9    +74.6    +74.6     +43.5    +43.5
FIFO write inputs            +86.7    +86.7     +42.6    +42.6     +16.4    +16.4
FIFO read ports              +90.5    +90.5     +44.9    +44.9     +18.2    +18.2
behind interval read data    +198.5   +198.5    +188.6   +188.6    +182.4   +182.4
behind counter read data     +186.9   +186.9    +182.1   +182.1    +178.7   +178.7
behind flow table read data  +134.7   +134.7    +148.5   +148.5    +154.2   +154.2
behind high-water read data  +254.6   +254.6    +231.0   +231.0    +211.9   +211.9
behind FIFO read data        +141.1   +141.1    +153.0   +153.0    +157.9   +157.9
scan chains                           +33.1              +21.5              +15.3
lockup latch inputs                   +70.2              +38.0              +23.5
all core_clk                 +48.3              +31.4              +18.0
all tapa_clk                 +60.6              +31.8              +16.9
all tapb_clk                 +75.6              +42.6              +16.4
all ring_clk                 +75.9              +47.3              +31.3
all scan_clk                          +33.1              +21.5              +15.3
===========================  =======  ========  =======  ========  =======  ========

The worst hold paths at FF::

  min  hold to tapb_clk  16.4 ps  u_tapb_fifo.stage_desc[5]$_DFF_P_/QN -> u_tapb_fifo.g_part[0].u_ram.u_macro/wdata_in[5]
  min  hold to scan_clk  15.3 ps  u_tapa_fifo.tap_ready$_DFF_P_/QN -> u_tapa_fifo.accept_pointer[1]$_DFFE_PP_/SI
  min  lockup inputs     23.5 ps  u_ring_node.request_payload[75]$_DFFE_PP_/QN -> scan_lockup_0_1/D

Crossings have no hold check (bounded by ``set_max_delay -ignore_clock_latency`` with a false hold path). No
endpoint of any class is under 10 ps.

Before and after
----------------

==============================  ==================  ==================
figure                          run 005             run 008
==============================  ==================  ==================
core_clk skew SS / TT / FF      58.2 / 45.2 / 38.7  30.8 / 25.9 / 24.0
tap clocks, worst skew at SS    48.9 ps             20.5 ps
core_clk insertion at SS        338.9 ps            330.2 ps
setup WNS at SS, func / shift   +29.3 / +4522.1 ps  +38.0 / +4579.2 ps
hold WNS at FF, func / shift    +14.7 / +13.4 ps    +16.4 / +15.3 ps
hold buffers, every corner      2.84%               4.46%
global route overflow (edges)   288                 49
router violations               0                   0
standard cells, area            55,394, 8,239 um2   58,030, 8,476 um2
SLVT share of cells                                 18.54%
==============================  ==================  ==================

The hold buffers rose from 2,896 to 4,338 cells (378 um2), mostly from the hold repair's margin of 10 ps, and
stay under the 6% limit at every corner. The cell count grew by 2,636, of which 1,442 are hold buffers and the
rest setup repair at the 15 ps margin.

Global route
------------

::

  [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.

64 of the router's per-layer count are on M6, 2 on M4, 2 on M5 and 1 on M2. They sit along bank 2's pin edge
where it meets the band, in both taps, and at the flow table's pin channel. Detailed routing closed with no
violation.

What is open
------------

- 49 gcell edges stay above the derated capacity, none short of tracks.
- The lead that a request gives moves with the placement by about 10 ps. Five core clock macro pins arrive up to
  4.6 ps after the register mean at SS. Skew and slack keep their margins, and the clock tree check reports the
  lead without judging it.
- The sign-off command was not run on this layout, so its fresh extraction has not confirmed the margins.
