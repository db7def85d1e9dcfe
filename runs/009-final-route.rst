Run 009: final route with the scan output buffers at their ports
=================================================================

Run 009 is run 008's flow with commit 23959ca, which places each scan output buffer beside its port. It was
built from commit 6814bc6 through ``make final`` on eight threads, from a netlist synthesized from the frozen RTL
(45,735 cells with the 38 macros). The scan buffers moved the placement enough that the tree and the repairs
came out differently from run 008, so every figure was taken again.

Checks run on it: the own checks (hold buffers, Vt share, clock trees, reset, floorplan, scan shift) and the
flow gate, which all passed, and equivalence of the routed netlist with the RTL::

  HOLD BUFFERS PASS: 3.59% of standard-cell area at fast, shift (limit 6.0%), worst hold slack 15.0 ps
  VT SHARE PASS: SLVT 16.26% of cells (limit 28%), 13.53% of area
  CLOCK TREE PASS: slow, insertion within 380 ps and skew within 50 ps on core_clk, tapa_clk, tapb_clk
  SCAN PASS: 16 chains, longest 617 flops, 1298 cycles
  FLOW GATE PASS: .../flow/results/asap7/whitethroat/base/5_route.odb

Clock trees
-----------

==========================  ==================  ==================  ==================
figure                      slow                typical             fast
==========================  ==================  ==================  ==================
core_clk insertion, skew    311.2 ps, 31.9 ps   241.4 ps, 27.3 ps   204.4 ps, 26.2 ps
tapa_clk insertion, skew    156.5 ps, 19.5 ps   118.8 ps, 16.6 ps   98.4 ps, 15.3 ps
tapb_clk insertion, skew    163.8 ps, 21.2 ps   123.5 ps, 17.7 ps   101.7 ps, 15.9 ps
core macro pins ahead       6.3 to 22.2 ps      3.7 to 18.5 ps      2.7 to 16.9 ps
tap FIFO write clock pins   15.9 to 20.0 ps     12.6 to 16.3 ps     10.8 to 14.4 ps
==========================  ==================  ==================  ==================

Every macro clock pin is ahead of its register mean at every corner, by at most 22.2 ps.

Timing
------

From the path class report, one corner and mode a session. Setup at SS, in ps:

=====================  =======  ========
class                  SS func  SS shift
=====================  =======  ========
core_clk               +30.9
tapa_clk               +331.0
tapb_clk               +308.8
ring_clk               +468.5
scan_clk                        +4578.4
interval read data     +30.9
flow table inputs      +41.8
crossings (max delay)  +409.1
=====================  =======  ========

::

  max  setup to core_clk  30.9 ps  u_engine_a.g_bank[0].g_lane[0].u_sram.u_macro/rd_out[0] (289.5)
                                   -> u_engine_a.base_end_s7[31]$_DFFE_PP_/D (301.7)

Hold, in ps:

===========================  =======  ========  =======  ========  =======  ========
class                        SS func  SS shift  TT func  TT shift  FF func  FF shift
===========================  =======  ========  =======  ========  =======  ========
interval inputs              +96.6    +96.6     +48.4    +48.4     +20.9    +20.9
counter inputs               +109.8   +109.8    +55.9    +55.9     +23.9    +23.9
flow table inputs            +89.1    +89.1     +44.3    +44.3     +20.0    +20.0
high-water write inputs      +108.1   +108.1    +50.7    +50.7     +19.3    +19.3
high-water read inputs       +141.5   +141.5    +82.2    +82.2     +48.4    +48.4
FIFO write inputs            +87.2    +87.2     +41.8    +41.8     +15.5    +15.5
FIFO read ports              +87.9    +87.9     +43.5    +43.5     +18.9    +18.9
behind interval read data    +188.0   +188.0    +185.7   +185.7    +181.2   +181.2
behind counter read data     +180.4   +180.4    +177.5   +177.5    +173.7   +173.7
behind flow table read data  +142.4   +142.4    +154.0   +154.0    +157.5   +157.5
behind high-water read data  +269.1   +269.1    +241.5   +241.5    +224.2   +224.2
behind FIFO read data        +141.1   +141.1    +153.2   +153.2    +158.5   +158.5
scan chains                           +32.1              +20.7              +15.0
lockup latch inputs                   +75.9              +45.0              +31.1
all core_clk                 +46.4              +30.4              +18.9
all tapa_clk                 +52.7              +27.1              +15.5
all tapb_clk                 +65.5              +36.5              +16.8
all ring_clk                 +74.5              +47.4              +28.8
all scan_clk                          +32.1              +20.7              +15.0
===========================  =======  ========  =======  ========  =======  ========

The worst hold paths at FF::

  min  hold to tapa_clk  15.5 ps  u_tapa_fifo.stage_desc[130]$_DFF_P_/QN -> u_tapa_fifo.g_part[2].u_ram.u_macro/wdata_in[2]
  min  hold to scan_clk  15.0 ps  u_tapa_fifo.tap_ready$_DFF_P_/QN -> u_tapa_fifo.accept_pointer[1]$_DFFE_PP_/SI

Crossings have no hold check (bounded by ``set_max_delay -ignore_clock_latency`` with a false hold path). No
endpoint of any class is under 10 ps.

Before and after
----------------

==============================  ==================  ==================  ==================
figure                          run 005             run 008             run 009
==============================  ==================  ==================  ==================
core_clk skew SS / TT / FF      58.2 / 45.2 / 38.7  30.8 / 25.9 / 24.0  31.9 / 27.3 / 26.2
tap clocks, worst skew at SS    48.9 ps             20.5 ps             21.2 ps
core_clk insertion at SS        338.9 ps            330.2 ps            311.2 ps
setup WNS at SS, func / shift   +29.3 / +4522.1 ps  +38.0 / +4579.2 ps  +30.9 / +4578.4 ps
hold WNS at FF, func / shift    +14.7 / +13.4 ps    +16.4 / +15.3 ps    +15.5 / +15.0 ps
hold buffers, every corner      2.84%               4.46%               3.59%
global route overflow (edges)   288                 49                  42
router violations               0                   0                   0
standard cells, area            55,394, 8,239 um2   58,030, 8,476 um2   56,867, 8,364 um2
==============================  ==================  ==================  ==================

Between runs 008 and 009 the flow's own settings did not change, yet setup moved by 7.1 ps, the hold buffers by
0.9% of the area and the skew by 1 to 2 ps. That is the spread that a rebuild gives, and the margins of the
specification were chosen to cover it.

Global route
------------

::

  [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.

The remainder sits on M6 along bank 2's pin edge where it meets the engine band, as in run 008. Detailed
routing closed with no violation.

Sign-off timing
---------------

``signoff run --only slack,clocks,electrical`` was started on this layout. Its timing reports, from its own
extraction with one mode and corner a session, were written and read; its verdict had not been printed when
this record was written, so the clocks and electrical checks are not reported here. Worst slack in the
reports, in ps:

=====  ========  ========  ========  ========  ========  ========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=====  ========  ========  ========  ========  ========  ========
func   +32.7     +142.6    +199.7    +45.2     +29.3     +14.0
shift  +4582.2   +4674.2   +4724.3   +31.5     +20.4     +14.0
=====  ========  ========  ========  ========  ========  ========

Sign-off reads setup 1.8 ps better and hold at FF 1.0 to 1.5 ps worse than the path class report on the
flow's extraction, inside the 10 ps margins.

What is open
------------

- 42 gcell edges stay above the derated capacity, none short of tracks.
- The lead that a request gives moves with the placement by about 10 ps, and the clock tree check reports it
  without judging it.
