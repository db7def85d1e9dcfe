Runs 020 to 022: release 1.5, the mended ring bridge laid out anew
===================================================================

The ring bridge announced a response for an op captured before a ring reset. A pipe request captured during
the init waits in WAIT_GRANT until the init ends, and a ring reset in that time cleared the ring side while
the bridge's state machine, on the core reset alone, kept the op. When it was granted, ``response_toggle``
flipped, and the ring node, busy with the READ_REG sent after the reset, took that flip as its response. The
READ_REG was captured as the old op returned to IDLE, and its own response flipped the toggle back about three
core cycles later, within one ring cycle. The node then saw the first flip and read a word that had already
changed (``84 84 57 54 4C`` and a stray ``43``), or saw neither and dropped every request until the next reset.

The mend is a flag in the bridge, set when a request is captured and cleared by the bridge reset, without
which the toggle does not flip. The old op still takes effect and its response is dropped. The request sent
after the ring reset is captured once that op has completed, just after the init.

The testbench's ``reset_sweep`` run holds the case: a core reset of 36 ns, READ_COUNTERS ``03 00 00`` on the
sixth ring edge after it, a 64 ns ring reset four ring cycles after its last byte, READ_REG ``04 00`` on the
sixth ring edge after that and again 400 core cycles later, at 8 phases of the ring clock against the core
clock. It checks every response byte, the count of response bytes, a request after the init and tap A's
slot 0. Before the mend (``signoff run ... --only lock,design,bench``):

==========  ==========================================  ==========================================
phases      whitethroat                                 whitethroat_i2
==========  ==========================================  ==========================================
0, 1, 5-7   no response to either READ_REG, node hung   the same
2, 3, 4     first READ_REG answered 84 84 57 54 4C 43   the same
==========  ==========================================  ==========================================

The bench failed 15 of 16 at both levels, only ``reset_sweep``, and passes 16 of 16 with the mend. A throwaway
run at ``INTERVALS`` 6, outside the sign-off's bench, gave the same phases before the mend and none after.
The clear of tap A's slot 0 by the captured READ_COUNTERS cannot be seen at the ports, because the init
clears the same counter; the case only shows that the slot reads 0 afterwards.

Layouts
-------

The block is laid out anew at each level from ``rtl/``, which now holds release 1.3's function. Each layout
keeps the die, rows and pins of its released one from a committed view (``outline/``), which the sign-off's
frozen check holds. The flow places release 1.3's spare groups before the tree and gathers every synchronizer
chain, as the speed grade's did. ``whitethroat`` also takes the speed grade's tree settings; at
``whitethroat_i2`` they cost setup and area (below), so it keeps its own.

The trials were full layouts to GDS from the same synthesized netlist at each level, judged by the flow's final report:
setup at SS and hold at FF, global-route edges over the derated capacity (none short of tracks in any), and
the flow's cell area. Every trial routed with no violation.

=============================================  ========  ========  ==========  =========  ====
trial                                          setup     hold      edges over  cell area  note
=============================================  ========  ========  ==========  =========  ====
whitethroat, speed grade's tree, density 0.62  +24.6 ps  +13.1 ps  397         7,891 um2  kept
whitethroat, tree of run 011, density 0.62     +28.8 ps  +15.0 ps  523         7,859 um2
whitethroat, speed grade's tree, density 0.58  +19.9 ps  +13.3 ps  114         7,957 um2
whitethroat, speed grade's tree, density 0.55  +23.4 ps  +13.5 ps  94          7,977 um2
whitethroat_i2, tree of run 013                +33.3 ps  +13.7 ps  18          6,156 um2  kept
whitethroat_i2, speed grade's tree             +19.6 ps  +16.2 ps  17          6,211 um2
whitethroat_1500                               +22.2 ps  +3.3 ps   66          7,837 um2  kept
=============================================  ========  ========  ==========  =========  ====

The overflow of ``whitethroat`` lies in two places, the outer engine bands at x 40 to 90 um and 265 to 310 um
and y 80 to 100 um, where each engine's logic crosses between its macro columns, mostly on M6 (222 tracks) and
M4 (133). The bands are already held at 20% density in global placement. A lower density overall took the
count to 114 and 94 edges, but added 66 and 86 um2 of cells, and the sign-off's cell area has read about
30 um2 above the flow's, which leaves the 8,000 um2 goal no room. The kept run routes clean, and the overflow
stands in ``signoff/pending``.

Kept runs (flow's final report):

=====  ================  ==================  ========  ========  ==========  =========
run    level             final.def sha256    setup     hold      edges over  cells
=====  ================  ==================  ========  ========  ==========  =========
020    whitethroat       c8479f16b5291425    +24.6 ps  +13.1 ps  397         50,728
021    whitethroat_i2    9ae0da6602d0a75b    +33.3 ps  +13.7 ps  18          36,342
022    whitethroat_1500  682912b28c000f94    +22.2 ps  +3.3 ps   66          51,114
=====  ================  ==================  ========  ========  ==========  =========

Run 022's flow hold is on ``evt_tvalid``, the ``evt_tready`` paths into the event register that runs 019's
records discuss; the sign-off reads them one corner a session.

Run 022's tree came out two buffer levels deeper than run 019's with the same settings: core insertion
383.5 ps at SS (skew 43.6 ps) against 359.8 ps, 3.5 ps over the check's 380 ps, and the register gates at
three levels (16, 576 and 434 at levels 9 to 11). Skew bounds of 40 and 45 ps gave the same layout byte for
byte, since the built skew of 29.4 ps never reached the bound, and gate clusters split at 30 um gave 390.9 ps
and three levels again (setup +17.8 ps, 7,931 um2). Both misses stand in ``signoff/pending``, and run 022 is
kept.

Clock trees at SS from the clock tree check, with 380 ps allowed and skew built to 50 ps:

================  =====================  =====================
level             core insertion / skew  released layout
================  =====================  =====================
whitethroat       341.2 / 35.7 ps        362.6 / 46.4 ps (014)
whitethroat_i2    294.8 / 36.7 ps        301.9 / 37.0 ps (015)
================  =====================  =====================

The layouts were built from the working tree of commit c5e342c with the mend, which commit ac40ac2 holds; no
input of synthesis or the flow differs between the two. Their sign-off is ``runs/signoff-020.rst``.
