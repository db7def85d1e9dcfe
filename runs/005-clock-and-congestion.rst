Run 005: clock lead and congestion of the current flow
======================================================

Run 005 repeats run 004's flow (commit e410ed2, every macro clock pin asked 45 ps ahead, tree skew bounded at
30 ps) through ``make final`` on four threads, from a netlist synthesized again from the frozen RTL
(45,735 cells with the 38 macros). It is the starting point for the margins work: the skew, the lead of each
macro class, and the global route's overflow.

Clock trees
-----------

The core clock's skew at SS was 58.2 ps, 1.8 ps inside the specification's 60 ps. The earliest macro pin
(interval bank 2 lane 1 of tap B, 45.3 ps ahead of the register mean) set it against the latest register::

  clock_tree: core_clk  9181 registers  307.1 ..  338.9 ps, mean  326.0; 42 macro pins; insertion  338.9 ps, skew  58.2 ps
  clock_tree: core_clk macro pins  -45.3 ..  -24.4 ps from the register mean, 24 of 42 within -40 .. -30 ps (aim, not judged)
  clock_tree: tapa_clk   245 registers  177.4 ..  187.0 ps, mean  185.4;  3 macro pins; insertion  187.0 ps, skew  47.3 ps
  clock_tree: tapb_clk   244 registers  187.0 ..  196.3 ps, mean  193.4;  3 macro pins; insertion  196.3 ps, skew  48.9 ps

At TT and FF the core clock's skew was 45.2 and 38.7 ps.

Worst path of each class
------------------------

From the path class report (``flow/path_classes.tcl``, one corner and mode a session, the project's
constraints, the flow's extraction). Setup at SS:

=====================  =======  ========
class                  SS func  SS shift
=====================  =======  ========
core_clk               +29.3
tapa_clk               +343.2
tapb_clk               +319.2
ring_clk               +416.5
scan_clk                        +4522.1
interval read data     +29.3
flow table inputs      +36.7
crossings (max delay)  +374.9
=====================  =======  ========

The core clock's worst path is interval read data::

  max  setup to core_clk  29.3 ps  u_engine_a.g_bank[1].g_lane[0].u_sram.u_macro/rd_out[35] (300.1)
                                   -> u_engine_a.base_end_s7[31]$_DFFE_PP_/D (325.2)

Hold, in ps:

===========================  =======  ========  =======  ========  =======  ========
class                        SS func  SS shift  TT func  TT shift  FF func  FF shift
===========================  =======  ========  =======  ========  =======  ========
interval inputs              +123.5   +123.5    +72.4    +72.4     +43.4    +43.4
counter inputs               +118.2   +118.2    +65.1    +65.1     +35.6    +35.6
flow table inputs            +93.3    +93.3     +45.6    +45.6     +18.2    +18.2
high-water write inputs      +165.0   +165.0    +96.8    +96.8     +57.0    +57.0
high-water read inputs       +164.0   +164.0    +99.5    +99.5     +63.3    +63.3
FIFO write inputs            +89.0    +88.9     +44.2    +44.1     +18.4    +18.4
FIFO read ports              +115.3   +115.3    +61.8    +61.8     +31.9    +31.9
behind interval read data    +204.0   +204.0    +194.5   +194.5    +187.9   +187.9
behind counter read data     +167.9   +167.9    +167.8   +167.8    +167.0   +167.0
behind flow table read data  +115.2   +115.2    +131.7   +131.7    +138.9   +138.9
behind high-water read data  +237.2   +237.2    +217.3   +217.3    +205.0   +205.0
behind FIFO read data        +111.1   +111.1    +130.7   +130.7    +140.6   +140.6
scan chains                           +37.1              +24.7              +13.4
lockup latch inputs                   +49.7              +31.6              +24.2
all core_clk                 +45.6              +30.1              +18.2
all tapa_clk                 +58.5              +30.4              +14.7
all tapb_clk                 +64.1              +34.5              +18.4
all ring_clk                 +66.4              +37.4              +22.1
all scan_clk                          +37.1              +24.7              +13.4
===========================  =======  ========  =======  ========  =======  ========

Crossings have no hold check. They are bounded by ``set_max_delay -ignore_clock_latency`` with a false hold
path, and the worst of them met its bound by 374.9 ps. Hold buffers were 2,896 cells, 2.84% of the
standard-cell area.

Taking off the lead that each path had gives the slack without lead that the specification's section on the
macro clock lead derives from: only the interval read data needs lead for setup (+4.2 ps without it), and every
other class has 75 ps or more.

Global route
------------

The global route left 288 gcell edges above the derated capacity and none short of tracks (199 on M6, 105 on M4
and 40 on M2, by the router's per-layer count)::

  [INFO GRT-9010] 288 gcell edges exceed the adjusted capacity by 292 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (278.2, 93.5) (280.4, 95.8) um: 110% of what detailed routing can fill

We drew the congestion report over the macro outlines. Nearly every crowded gcell lies in the 12 um band between
the engine rows, over interval banks 1 and 2 of each tap (x 51 to 85 um in tap A, 278 to 313 um in tap B),
and along bank 2's pin edge next to it. Banks 1 and 2 stand back to back, so the band behind them has no pin
channel above or below. Of the 282 nets in the crowded gcells there, 170 are driven by
repair buffers (a median of 11 loads) and most span 23 to 49 um, which is the range logic that joins the pin
channels on either side. 38 are read data wires of the tap FIFOs, which cross the whole engine to their
registers near the hash unit. The placement
density map showed the band at full density from x 0 to 110 um. The pin channels themselves were not crowded
apart from bank 2's edge.

What followed
-------------

- The macro lead was derived from these paths and asked per macro group (run 006).
- The band behind back-to-back macros was kept at lower density in global placement (run 007).

Detailed routing closed with no violation. The sign-off command was not run on this layout.
