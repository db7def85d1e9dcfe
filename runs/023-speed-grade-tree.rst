Run 023: the speed grade's clock tree, leaf clusters held within 45 um
======================================================================

Run 022, the speed grade laid out anew with the mended ring bridge, failed its own clock tree check on the
core clock's insertion at SS. The report lines (``make LEVEL=whitethroat_1500 check-clock`` on run 022,
``final.def`` sha256 682912b28c000f94):

.. code-block:: text

   clock_tree: core_clk  9216 registers  349.9 ..  383.5 ps, mean  366.3; 42 macro pins; insertion  383.5 ps, skew  43.6 ps
   clock_tree: MISS core_clk insertion 383.5 ps is over 380 ps at slow
   clock_tree: MISS core_clk register clock gates hang at 3 levels (9: 16, 10: 576, 11: 434), not one

Run 019 met the limit with the same level settings and outline (359.8 ps, skew 42.3 ps). Its RTL differs
from run 022's by the bridge's one flag and the gate on the response toggle; the speed grade's sources of the
two commits were compared file by file.

Diagnosis
---------

Both layouts were built again here, run 019 at commit f5192a5 and run 022 at commit dffe9d7, and each came
out byte for byte as recorded (``final.def`` sha256 6d69ef37b01ed1be and 682912b28c000f94). Their trees were
read from the databases after the tree step and timed at SS on the routed layout, one corner a session.

Placement differs, as any change of the netlist moves it: after global placement, 94 gate clusters of run
022 were wider than 45 um and were split, against 64 in run 019, which gave 1,084 clock gate copies in place
of 1,029. The tree builder, whose leaf clusters the flow left to its own limits, answered with larger and
wider leaves:

===========================================  ============  ============
leaves of the core clock's tree              run 019       run 022
===========================================  ============  ============
leaves driving flops                         216           139
flops a leaf, mean / largest                 12.3 / 31     19.1 / 36
leaves driving more than 24 flops            3             49
span of a flop leaf, median / 90% / largest  11 / 34 / 82  16 / 42 / 115 um
leaves driving clock gates                   208           201
span of a clock gate leaf, mean              18.1 um       26.8 um
clock gate to its leaf, mean / 90%           5.4 / 10.7    10.0 / 26.1 um
===========================================  ============  ============

Some of run 022's gate leaves joined clock gates in different channels between the engines' macro columns,
up to 121 um apart. The latest leaves set the insertion, and the tree is balanced to them. In run 022 the 20
latest leaves drove 24 flops on average and took 41.8 ps at SS from input to flop (late arrivals, derate
included); in run 019 they drove 9 and took 32.8 ps. Above them the tree was built taller and narrower. By
the clock tree check's levels at SS:

============================  ================  =======================
core clock at SS              run 019           run 022
============================  ================  =======================
tree buffers, levels 5 to 7   11, 43, 199       6, 7, 22
tree buffers, levels 8 and 9  150, 18           63, 248
register clock gates          8: 888, 9: 82     9: 16, 10: 576, 11: 434
register mean / insertion     342.3 / 359.8 ps  366.3 / 383.5 ps
============================  ================  =======================

Fix
---

The level holds each of the tree builder's leaf clusters within 45 um, the span to which its clock gate
clusters are already held (``LEVEL_CTS_LEAF_SPAN``, which the flow passes to the builder as its largest
cluster span). The other levels give no span and build the same tree as before: whitethroat and
whitethroat_i2 were laid out again with the new flow and their ``final.def`` equals runs 020 and 021 byte for
byte.

Trials from run 022's netlist and placement, judged after the tree step by the builder's own latency
estimate of the core clock (placement parasitics, both corners loaded), then the kept one routed:

===============================  ==============  ===========  ======  ======  ===============================
trial                            latest latency  buffers      levels  leaves  routed
===============================  ==============  ===========  ======  ======  ===============================
run 019's netlist, no bound      373.1 ps        412          10      360     359.8 ps (run 019)
no bound (run 022)               400.5 ps        404          12      297     383.5 ps
12 sinks a cluster               413.7 ps        628          13      446
12 sinks a cluster, 45 um        407.0 ps        648          13      467
45 um                            382.4 ps        497          11      439     369.8 ps, skew 39.1 ps (kept)
===============================  ==============  ===========  ======  ======  ===============================

A bound of 12 sinks, the flop count of a gate cluster, made more leaves and a deeper trunk above them. The
span alone gave leaves like run 019's:

===========================================  ============
leaves of the core clock's tree              run 023
===========================================  ============
leaves driving flops                         227
flops a leaf, mean / largest                 11.6 / 24
span of a flop leaf, median / 90% / largest  10 / 23 / 44 um
span of a clock gate leaf, mean              19.9 um
clock gate to its leaf, mean / 90%           6.0 / 14.2 um
20 latest leaves, flops / stage at SS        10.8 / 35.1 ps
===========================================  ============

Run 023
-------

Run 023 is the speed grade laid out at commit 8653c46 (``make LEVEL=whitethroat_1500 signoff-level
RECORD_LEVELS=whitethroat_1500 THREADS=8``), the same layout as the kept trial.

The clock tree check of run 023 (``final.def`` sha256 6f05f0f7dfb98b3b) passes on insertion at every corner and
fails on the one-level gate rule alone, which stays in ``signoff/pending``:

.. code-block:: text

   clock_tree: core_clk  9216 registers  335.6 ..  369.8 ps, mean  353.2; 42 macro pins; insertion  369.8 ps, skew  39.1 ps
   clock_tree: MISS core_clk register clock gates hang at 2 levels (9: 1014, 10: 12), not one
   CLOCK TREE FAIL: slow, 1 misses

Before and after, from the clock tree check and the flow's final report:

==================================  =====================  =====================
figure                              run 022                run 023
==================================  =====================  =====================
core_clk insertion SS / TT / FF     383.5 / 295.8 / 247.9  369.8 / 282.2 / 235.7
core_clk skew at SS                 43.6 ps                39.1 ps
tapa_clk, tapb_clk insertion at SS  188.3, 179.4 ps        180.5, 184.0 ps
register clock gates by level       9: 16, 10: 576,        9: 1014, 10: 12
                                    11: 434
flow's setup at SS / hold at FF     +22.2 / +3.3 ps        +24.8 / +10.5 ps
global-route edges over capacity    66                     67
flow's cell area                    7,837 um2              7,780 um2
==================================  =====================  =====================

Its sign-off is ``runs/signoff-023.rst``: SIGNOFF PASS with 29 checks passed, and every own check passing but
the clock tree check's gate rule.

In the path class report at SS, the interval read of ``u_engine_a.g_bank[0].g_lane[0]`` into
``base_end_s7[63]`` keeps +34.5 ps with its macro's lead but +4.2 ps without it, under the 10 ps margin that
run 022 kept (+26.5 ps). The path meets at sign-off; its margin rests on the lead that the tree builds.
