Run 006: macro clock lead per group
===================================

Run 006 asked each macro group for its own lead in place of 45 ps for all, as the specification's section on
the macro clock lead derives from run 005. The placement, netlist and every other setting were those of run
005. Two requests were routed through ``make final`` on four threads each:

- A: interval macros 32 ps, every other macro 25 ps (kept, commit 5c519de),
- B: interval macros 35 ps, every other macro 20 ps.

Results
-------

=============================  ==================  ==================  ==================
figure                         run 005             A                   B
=============================  ==================  ==================  ==================
core_clk skew SS / TT / FF     58.2 / 45.2 / 38.7  36.5 / 33.6 / 32.9  38.4 / 31.0 / 26.8
core_clk insertion at SS       338.9 ps            338.4 ps            335.3 ps
macro pins ahead of the mean   24.4 to 45.3 ps     9.5 to 25.9 ps      3.5 to 27.8 ps
tap clocks, worst skew at SS   48.9 ps             25.2 ps             20.9 ps
setup WNS at SS, func          +29.3 ps            +24.3 ps            +26.1 ps
hold WNS at FF, func           +14.7 ps            +12.1 ps            +12.9 ps
hold WNS at FF, shift          +13.4 ps            +4.9 ps             +11.7 ps
hold buffers                   2.84%               3.41%               3.46%
global route overflow (edges)  288                 264                 240
=============================  ==================  ==================  ==================

Both trees are well inside 50 ps at every corner. The realized leads are smaller than asked: the tree builds
the requested latency as skew, but places the early branches where its clusters allow, so a pin can land
10 ps or more from its request. The worst setup path stays interval read data (request A)::

  max  setup to core_clk  24.3 ps  u_engine_b.g_bank[0].g_lane[0].u_sram.u_macro/rd_out[96] (302.0)
                                   -> u_engine_b.base_end_s7[59]$_DFFE_PP_/D (329.0)

With 27.0 ps of lead on it, that path closes at -2.7 ps without lead, against +4.2 ps in run 005.

Request A's shift hold at FF fell to +4.9 ps on a scan input port::

  min  hold to scan_clk  4.9 ps  scan_in[12] (port) -> u_engine_b.count_recent[34]$_DFFE_PP_/SI (269.5)

The flow repaired hold to 3 ps beyond the uncertainty, so any path that the tree moves after repair can land
under the 10 ps margin. The hold margin was raised in run 007.

What followed
-------------

- Request A was kept for run 007, where the band change was tried with it.
- Setup and hold margins were given to the repair (run 007), since the lead of one request moves with the
  build.

Detailed routing closed with no violation on both. Sign-off was not run.
