Run 019: the speed grade's layout
=================================

Runs 017 and 018 met setup at 0.667 ns but left what the plan asks of the grade's own layout: synchronizer
chains up to 143 um apart, no spare cells, 341 buffers below 140 gates of the core clock, macro leads of up
to 37 ps, and the flow table's 20 ps lead request. The flow gained a step for each, switched on by the grade's
level file alone (commit ca7c10e), so the released levels run the same commands and rebuild byte for byte.

What we found, and the fix
--------------------------

- Chains. Global placement pulls a chain's first stage toward its input and its last toward its loads, and
  ``u_core_reset_tapa`` stood 143 um apart. After global placement every stage now goes to the chain's last
  stage, before the gate copies and the scan stitching, and legalization leaves each chain within 3 um.
- Spares. Release 1.3's 50 um grid and mix (``flow/spares.tcl``), placed after scan stitching and before
  the tree, so that no spare joins a chain. The final report writes their table.
- Buffers below gates. An ICGx1 cannot drive a macro's 25 fF clock pin within the tree builder's slew aim, so
  each of the 48 macro gates had a BUFx12 below it, and the 92 register gates with buffers below them drove
  at most 12 flops but spread 40 to 123 um (median 60 um, against 13 um for the gates that drove directly).
  Gate clusters wider than 45 um (width plus height) are now split, every gate is sized for a 37.5 ps edge
  at its load, and the tree builder takes the gates as its leaves, so no buffer stands below a gate.
- Macro lead. The tree builds a macro pin's lead one level above the registers, and it came out up to
  37.4 ps for the 26 ps asked. After the tree a pin that leads its registers by more than 25 ps, as the flow
  reads both corners at once, gets a buffer ahead of its gate (13 pins in run 019).
- Flow table. Its macro clock pins are asked for 8 ps of lead in place of 20 ps. With 20 ps its worst input
  kept +49.9 ps of setup with 20.3 ps of lead, and at FF only one of 584 inputs came under 26 ps of hold, so
  the lower request keeps setup above the 15 ps repair margin and costs about 11 ps of FF hold that no input
  needs.
- The tree builder's skew bound is 35 ps at this level. At 30 ps it padded branches with chains of buffers,
  which took the core clock's insertion to 414 ps at SS.

Trials
------

The trials ran the function of release 1.3 (without the timing patch) at 0.667 ns, each a full layout to
GDS, judged by the flow's final report, the clock tree and the chain distances. Setup and hold are the flow's
at SS and FF, insertion and skew the core clock's at SS.

==========================================  ========  =========  ==========  =========  ========
trial                                       setup     core tree  edges over  cell area  note
==========================================  ========  =========  ==========  =========  ========
gates as leaves, unsized                    +23.9 ps  381 ps     176         7,922 um2  slew 107 ps at a register
sized, skew bound 35, flow table lead 8     +30.1 ps  369 ps     131         7,912 um2
clusters split at 30 um                     +28.5 ps  330 ps     108         8,064 um2
the same, skew bound 30                     +31.6 ps  433 ps     112         8,207 um2  insertion over 380 ps
clusters split at 45 um, skew bound 35      +24.8 ps  345 ps     151         8,034 um2
the same with LVT gates                     +23.6 ps  391 ps     134         8,016 um2  skew 57.3 ps
the same with RVT gates, lead bound 25 ps   +22.5 ps  334 ps     70          7,947 um2  kept
==========================================  ========  =========  ==========  =========  ========

The core tree column is the tree builder's latest register at the tree step, before routing.

Run 019 is the kept settings with the timing patch (commit f5192a5, ``final.def`` sha256 6d69ef37b01ed1be),
the layout that ``make`` builds at that commit and after: the CI trial of commit 3b20208 routed it byte for
byte. Its sign-off is ``runs/signoff-019.rst``.

Run 019
-------

The class table of run 016 (run 014 at 0.667 ns) against run 019, setup at SS in func from ``make
report-paths``, with the slack without lead in brackets:

==========================  =================  =================
class                       run 014 at 667 ps  run 019
==========================  =================  =================
interval to cycle 7 bases   -21.7 (-38.0)      +35.9 (+27.8)
unit registers              -17.4 (-15.3)      +75.0 (+75.6)
unit ring_bridge            -9.5 (-14.6)       +103.0 (+92.5)
unit lookup                 -8.4 (+1.2)        +62.7 (+59.9)
engine other                -1.7 (+0.7)        +52.2 (+51.4)
engine cycle 7              +3.0 (+4.2)        +54.8 (+54.8)
engine cycle 8              +1.8 (+12.5)       +55.6 (+64.7)
table inputs                +3.9 (+19.4)       +53.2 (+65.3)
interval inputs             +46.0 (+74.1)      +106.4 (+133.9)
all of core_clk             -21.7 (-38.0)      +35.9 (+27.8)
==========================  =================  =================

The least slack without lead over the interval read data's endpoints is +12.1 ps, on another endpoint than
the worst path. At FF the worst hold is +1.7 ps on ``evt_tready`` into ``u_event_queue.evt_tdata[73]`` (59
endpoints of that port under 10 ps), and every other class keeps +14.5 ps or more. Without lead the
interval macros' inputs come to -0.6 ps at FF, so their lead holds them.

The flow's own figures: setup +27.9 ps at SS and hold +7.3 ps at FF, 118 global-route edges over derated
capacity with none short of tracks, no router violation, 7,759.0 um2 of standard cells, and IR drop 2.21% on
both rails. The own checks: core insertion 359.8 ps and skew 42.3 ps at SS (tap A 174.5 and 18.8 ps, tap B
179.3 and 16.8 ps), no buffer below a gate, 13 macro pins with a lead buffer, hold cells 3.76% at every corner,
SLVT 20.89% of the cells, 28 spare groups (308 cells), every chain within 2.6 um.

Not met
-------

- Gates at one level. The core clock's register gates hang at two levels of the tree: 888 at level 8, the
  event stall counter's gate and its copies among them, and 82 small clusters of the engines at level 9,
  which the tree builder hangs one buffer lower to balance their delay. Builder skew bounds of 30 to 50 ps with
  other cluster settings, one gate size or LVT gates for every cluster (core skew up to 57.3 ps), and gates
  moved to one level after the tree (core skew 56 to 89 ps) each failed to close it. The macro gates stand
  one level up by design, for the lead asked of their pins. The miss is in ``signoff/pending``.
- Hold on ``evt_tready``, read by the project's timing sessions. The port's paths into the event register
  hold at FF by +1.7 ps in the path class report (the flow's extraction) and by -0.8 ps at 5 endpoints in the
  hold-buffer report (the sign-off's extraction), where the sign-off command gives +13.7 ps as the worst hold of
  run 019 in both modes. The two timers take the port's reference arrival differently, and the cause is not
  settled; the sign-off's figure is the one that counts. A hold margin of 25 ps in the flow, tried to lift
  these paths, had its fixes on 27 of their endpoints taken back for the setup of the port's long branches at
  SS, which left the flow's hold at -28.1 ps at FF, so that trial was dropped.
