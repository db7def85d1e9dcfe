Runs
====

Each run that decided something has a record beside this table. Setup is the
core clock's at SS, and hold the worst of all clocks at FF. Overflow is in
gcells of the global route, and area is that of the standard cells without
taps.

=====  ===============  =========  ==========  =========  ========  ========  ==========  =========
run    netlist          stage      setup WNS   setup TNS  hold WNS  overflow  router DRC  area
=====  ===============  =========  ==========  =========  ========  ========  ==========  =========
001    07:22, scan      placement  -105.6 ps   -0.11 ns   +7.2 ps   657       900         7,584 um2
002    10:51, scan      final      +29.2 ps   0          +4.3 ps   856 (0)   0           8,251 um2
003    16ca3e0, scan    final      +30.4 ps   0          +8.2 ps   262 (0)   0           8,250 um2
004    e410ed2, scan    route      +29.9 ps   0          +15.9 ps  339 (0)   0           not read
=====  ===============  =========  ==========  =========  ========  ========  ==========  =========

In run 001 the only failing setup endpoint of the core clock is a scan shift
path behind a lockup latch. The worst functional path met by 14.5 ps. The
router's count is that of a trial route of the same placement.

Run 004 repeats run 003 through detailed routing with the scan stitching of
commit e410ed2, which gives every scan output a net of its own name and joins
the cells that stitching adds to the supplies. Its figures are those of the
flow gate (setup and hold at SS and FF in func), which passed. No sign-off run
was made on it.
