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
002    10:51, scan      final      +29.2 ps    0          +4.3 ps   856 (0)   0           8,251 um2
003    16ca3e0, scan    final      +30.4 ps    0          +8.2 ps   262 (0)   0           8,250 um2
004    e410ed2, scan    route      +29.9 ps    0          +15.9 ps  339 (0)   0           not read
005    16ca3e0, scan    final      +29.3 ps    0          +13.4 ps  288 (0)   0           8,239 um2
006    16ca3e0, scan    final      +24.3 ps    0          +4.9 ps   264 (0)   0           8,292 um2
007    16ca3e0, scan    final      +34.8 ps    0          +12.9 ps  128 (0)   0           8,431 um2
008    16ca3e0, scan    final      +38.0 ps    0          +15.3 ps  49 (0)    0           8,476 um2
009    16ca3e0, scan    final      +30.9 ps    0          +15.0 ps  42 (0)    0           8,364 um2
010    857987a, scan    final      +23.0 ps    0          +16.0 ps  369 (0)   0           7,761 um2
011    32f63c0, scan    final      +20.3 ps    0          +14.2 ps  118 (0)   0           7,843 um2
012    c2402c9, i2      final      +27.0 ps    0          +14.1 ps  31 (0)    0           6,113 um2
013    c2402c9, i2      final      +36.8 ps    0          +15.1 ps  34 (0)    0           6,147 um2
014    18f5ad1, eco1    final      +31.2 ps    0          +15.1 ps  76 (0)    0           7,946 um2
015    18f5ad1, i2eco1  final      +38.2 ps    0          +13.5 ps  19 (0)    0           6,236 um2
017    310265c, 1500    final      +13.1 ps    0          +18.1 ps  148 (0)   0           8,002 um2
018    7614a83, 1500    final      +25.7 ps    0          +15.5 ps  117 (0)   0           7,734 um2
019    f5192a5, 1500    final      +35.9 ps    0          +1.7 ps   118 (0)   0           7,759 um2
020    ac40ac2, scan    final      +24.6 ps    0          +13.1 ps  397 (0)   0           7,891 um2
021    ac40ac2, i2      final      +33.3 ps    0          +13.7 ps  18 (0)    0           6,156 um2
022    ac40ac2, 1500    final      +22.2 ps    0          +3.3 ps   66 (0)    0           7,837 um2
023    8653c46, 1500    final      +24.8 ps    0          +10.5 ps  67 (0)    0           7,780 um2
=====  ===============  =========  ==========  =========  ========  ========  ==========  =========

Runs 020 to 022 are release 1.5, each level laid out anew from the mended RTL
(``runs/020-release-1.5-layouts.rst``). Their figures are the flow's final report, and run 022's hold is on
``evt_tvalid``. Run 023 is the speed grade laid out again with the tree builder's leaf clusters held within
45 um, which brought the core clock's insertion within 380 ps (``runs/023-speed-grade-tree.rst``); its figures
are the flow's final report, and its hold is on ``evt_tready`` into ``evt_tdata[35]``. It replaces run 022.

Runs 017 to 019 are the speed grade at 0.667 ns. Their setup and hold are the path class report's (one
corner a session), their overflow the flow's global route, and their area the flow's final count. Run 016
timed run 014 at 0.667 ns and made no layout. Run 019's hold is on the ``evt_tready`` paths into the event
register (``runs/019-speed-grade-layout.rst``).

The overflow of runs 014 and 015 comes from ``make route-congestion``, a fresh global route of
the final layout, which gives their bases 75 and 24 in the same way; it is not comparable with the flow's
own counts above it.

In run 001 the only failing setup endpoint of the core clock is a scan shift
path behind a lockup latch. The worst functional path met by 14.5 ps. The
router's count is that of a trial route of the same placement.

Run 004 repeats run 003 through detailed routing with the scan stitching of
commit e410ed2, which gives every scan output a net of its own name and joins
the cells that stitching adds to the supplies. Its figures are those of the
flow gate (setup and hold at SS and FF in func), which passed. No sign-off run
was made on it.

Runs 005 to 008 take their setup and hold from the path class report, one
corner and mode a session, and their hold is the worst of both modes. Run 005
is run 004's flow built again, with the core clock's skew at 58.2 ps at SS.
Run 006 is the first of two macro lead requests on that placement, whose shift
hold fell to +4.9 ps on a scan input port. Run 007 lists the row of trial D,
the band at 30% with the repair margins (commit c4cb812), among the seven
trials of its record. Run 008 is the flow of commit 4e5938b, with the band at
20%. Run 009 adds the scan output buffers at their ports (commit 6814bc6) and
is the final route. Both passed the own checks, the flow gate and equivalence.

Run 010 is the first layout of release 1.1, on the gated netlist of commit 857987a with a new outline derived
from it. Its record lists the nine trials that took the gated layout under the cell area, insertion, hold and
drop targets. Its setup and hold are those of the path class report at SS and of the hold-buffer check at FF.
Run 011 is the final route of release 1.1, which the clean-checkout sign-off of commit 8b745b9 rebuilt byte
for byte.

Runs 012 and 013 are layouts of the derivative ``whitethroat_i2`` (release 1.2), whose netlist is that of
commit c2402c9 (the 1.1 RTL with the wrapper). Run 012 is the first floorplan with the row of big macros along
the north edge, and run 013 keeps a strip of rows below the band. Their setup is that of the path class report
at SS and their hold that of the hold-buffer check at FF. Run 013, built again from commit 5ca35e9 through
``make LEVEL=whitethroat_i2 final``, gives the same ``final.def`` (sha256 d254d63771a06d07), and every own
check passes on it.

Runs 014 and 015 are the ECO 1 layouts of release 1.3, ``whitethroat_eco1`` on run 011 and
``whitethroat_i2_eco1`` on run 013, from the clean-checkout sign-off of commit 18f5ad1 (``014-eco1.rst``).
Their setup and hold are the sign-off command's, and their area counts the spare cells. The ECO's
incremental global route stores no congestion of its own (its report holds the base's markers), so
``make route-congestion`` routes each final layout and its base globally again in the same way: 76 edges over
derated capacity against 75 at whitethroat, 19 against 24 at the derivative, none short of tracks; the router
left no violation.

Sign-off runs
-------------

======================  ===========  ==============================================  =====================
record                  layout       verdict                                         figures
======================  ===========  ==============================================  =====================
``signoff-003.rst``     run 003      FAIL: mutants and electrical, structure open    ``signoff.csv`` then
``signoff-004.rst``     run 005      FAIL: stale structure row, slew open            not recorded
``signoff-009.rst``     run 009      FAIL at 6383b29 on record, PASS at 1096b7a      ``signoff.csv`` (1.0)
``signoff-011.rst``     run 011      PASS at 8b745b9, release bars PASS at d30d861   ``signoff.csv`` (1.1)
``signoff-013.rst``     013 and 011  PASS at both levels at 67e5042, release bars     ``signoff.csv`` (1.2)
                                     PASS at 0ba3c46 (whitethroat_i2) and at
                                     44874fa (whitethroat)
``signoff-014.rst``     014 and 015  PASS at both ECO levels at 18f5ad1, release      ``signoff.csv`` (1.3)
                                     bars PASS at 3e85c4f (whitethroat_i2_eco1)
                                     and at adf36ca (whitethroat_eco1)
``signoff-019.rst``     019, 014     PASS at both ECO levels and whitethroat_1500     ``signoff.csv`` (1.4)
                        and 015      at f5192a5; the grade's clock tree check open
``signoff-020.rst``     020, 021     PASS at all three levels (make signoff-level);  ``signoff.csv`` (1.5)
                        and 022      the grade's clock tree check open, release
                                     bars not run
``signoff-023.rst``     023          PASS at whitethroat_1500 at 8653c46; the        ``signoff.csv`` (1.5,
                                     clock tree check's gate rule open               whitethroat_1500)
======================  ===========  ==============================================  =====================

The two runs on run 009 were clean-checkout ``make signoff`` runs, and each rebuilt run 009 byte for byte.
