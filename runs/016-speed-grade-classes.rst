Run 016: run 014 timed at 0.667 ns
==================================

The speed grade runs ``core_clk`` at 0.667 ns instead of 0.709 ns. Before any
fix is chosen we timed the routed layout of run 014 (release 1.3's
``whitethroat_eco1``, ``final.def`` sha256 ad2ce3ef1c7e85ee, from the clean
checkout of commit 18f5ad1) at both periods with the path class report, with
the layout and its extraction unchanged. Each corner and mode is a session of
its own (commit 8cda2cb of the report), six sessions a period, with the project's constraints and the core
period taken from ``CORE_PERIOD_PS``::

  make LEVEL=whitethroat_eco1 CHECK_FLOW=<run 014's flow folder> CORE_PERIOD_PS=667 report-paths
  make LEVEL=whitethroat_eco1 CHECK_FLOW=<run 014's flow folder> CORE_PERIOD_PS=709 report-paths

Each session prints the clock periods it read (``core_clk 667`` and
``core_clk 709``) and took about 9 s. Both make calls ended with status 0 and
no ERROR line.

Classes
-------

Every class line now gives the worst path's slack, its slack without lead and
the least slack without lead among the worst paths of the class's endpoints.
The slack without lead takes the difference of the clock arrivals at the two
ends (the mean of early and late arrival at each clock pin, as the line
prints them) off the path, as the specification defines the lead (Macro clock
lead): setup loses it and hold gains it where the capture clock is the later
one. A path from a port, across clocks or from a lockup latch has no figure
(``n/a``).

The register-to-register classes run from the flops of one group to the data
pins of every flop, with no macro or port at either end. Each flop joins the
first group that matches its name. A group that matches no flop, a flop in no
group (spare flops aside) and a class with no path in the functional mode end
the session with an error.

===================  =============================================  =====
class                flops                                          count
===================  =============================================  =====
engine cycle 7       ``*_s7`` in ``u_engine_a`` and ``u_engine_b``  1,048
engine cycle 8       ``*_s8`` in both engines                       858
engine other         the rest of both engines                       2,329
unit lookup          ``u_lookup`` (hash, flow table, overflow)      1,839
unit event_queue     ``u_event_queue``                              2,344
unit registers       ``u_registers``                                99
unit ring_bridge     ``u_ring_bridge``                              192
unit ring_node       ``u_ring_node``                                191
unit tapa_fifo       ``u_tapa_fifo``                                475
unit tapb_fifo       ``u_tapb_fifo``                                475
unit issue           ``u_issue``                                    11
unit init            ``u_init``                                     9
unit mark_store      ``u_mark_store``                               3
reset synchronizers  the ten ``u_*_reset*`` instances               24
===================  =============================================  =====

The 56 spare flops join no group. Two further classes cover the range bases
of cycle 7: ``interval to cycle 7 bases`` runs from the interval macros to
the D pins of ``base_start_s7`` and ``base_end_s7``, and ``from cycle 7 base
ends`` from the 256 ``base_end_s7`` flops to every flop.

We saw the new checks fail on two damaged copies of run 014's ``final.def``
and SS extraction, with ``CHECK_CORNERS=slow CHECK_MODES=func``. With every
``*_s7`` register renamed ``*_q7``, the session ended with status 2 and
``make report-paths`` with status 2::

  path_classes: ERROR engine cycle 7: no flop matches (^|\.)u_engine_[ab]\.[^.]*_s7(\[\d+\])*(\$[^.]*)?$
  path_classes: ERROR cycle 7 bases: 16 interval macros, 0 base flops, 0 of them ends

With ``u_mark_store`` renamed ``u_markstore``, it ended the same way::

  path_classes: ERROR 3 flops in no register group, first u_markstore.read_file[0]$_DFFE_PP_
  path_classes: ERROR unit mark_store: no flop matches (^|\.)u_mark_store\.

The same report passed on run 015 (``whitethroat_i2_eco1``, six sessions)
and on run 011 (SS, func) at 0.709 ns, where every group found its flops.

Setup at SS, functional mode
----------------------------

Slack in ps, worst path of each class, and with the layout unchanged every
path inside the core clock loses exactly 42 ps at 0.667 ns. The classes not
listed keep +34 ps or more at 0.667 ns.

==========================  ========  ============  ===========  ========  ============
class                       0.667 ns  without lead  under 10 ps  0.709 ns  without lead
==========================  ========  ============  ===========  ========  ============
interval to cycle 7 bases   -21.7     -38.0         95           +20.3     +4.0
unit registers              -17.4     -15.3         9            +24.6     +26.7
unit ring_bridge            -9.5      -14.6         19           +32.5     +27.4
unit lookup                 -8.4      +1.2          7            +33.6     +43.2
engine other                -1.7      +0.7          21           +40.3     +42.7
engine cycle 7              +3.0      +4.2          4            +45.0     +46.2
engine cycle 8              +1.8      +12.5         1            +43.8     +54.5
table inputs                +3.9      +19.4         6            +45.9     +61.4
interval inputs             +46.0     +74.1         0            +88.0     +116.1
all of core_clk             -21.7     -38.0         160          +20.3     +4.0
==========================  ========  ============  ===========  ========  ============

The worst paths at 0.667 ns:

- interval read data: ``u_engine_a.g_bank[0].g_lane[0].u_sram.u_macro/rd_out[35]`` to
  ``u_engine_a.base_end_s7[31]``
- unit registers: the carry of the event stall counter, ``stall_count[2]`` to ``stall_count[31]``
- unit ring_bridge: ``opcode`` to ``response_data``, the register read multiplexer
- unit lookup: ``tag_3`` to ``u_overflow.slot``
- engine other: ``seq_s6`` to ``seq_end_s7``
- table inputs: ``u_lookup.desc_2[189]`` to ``u_lookup.u_table.g_way[0].u_ram.u_macro/addr_in[3]``

Engine cycle 7 and the range ends
---------------------------------

A one-off session on the same inputs at 0.667 ns split the cycle 7 paths by
the registers at their ends (worst path of each endpoint, setup at SS, in ps):

==========================================  =========  =========
launch -> capture                           slack      endpoints
==========================================  =========  =========
base_end_s7 -> end_le_window_next_s8        +3.0       8
base_end_s7 -> keep_s8                      +5.2       2
base_end_s7 -> seq_end_le_window_s8         +13.6      2
base_end_s7 -> end_ge_seq_start_s8          +17.7      8
base_end_s7 -> end_ge_seq_end_s8            +37.9      8
base_end_s7 -> window_s8                    +122.4     64
base_end_s7 -> cur_end_s8                   +180.4     256
base_start_s7 -> start_lt_window_next_s8    +16.9      8
window_next_s7 -> start_lt_window_next_s8   +4.1       8
window_next_s7 -> end_le_window_next_s8     +6.4       8
end_le_window_next_s8 -> recent_end         +1.8       31
window_lt_next_s8 -> recent_start           +12.6      72
start_le_seq_end_s8 -> recent_start         +13.3      64
==========================================  =========  =========

On the worst interval read path the bank select is done at 660.0 ps, and the
add and the multiplexer behind it take the path to the D pin of
``base_end_s7[31]`` at 985.2 ps::

  350.4  350.4   clock network delay (propagated)
  239.8  590.2 v u_engine_a.g_bank[0].g_lane[0].u_sram.u_macro/rd_out[35] (fakeram_256x128)
   41.5  660.0 v _59549_/Y (AO221x2_ASAP7_75t_SL)
  ...
   33.7  985.1 v _62672_/Y (AO331x1_ASAP7_75t_SL)
                      -21.7   slack (VIOLATED)

The worst path into ``base_start_s7``, which has no add, keeps +58.6 ps
(+31.8 ps without lead), but 153.4 ps of it is two buffers on a long wire.

Hold
----

Hold does not depend on the core period, and every hold line at 0.709 ns
equals the one at 0.667 ns. No class has an endpoint under 10 ps at any
corner. At FF the worst is +16.7 ps in func and +14.2 ps in shift.

Reading
-------

At 0.667 ns, setup at SS misses or comes within 10 ps in these classes:

- Interval read data: -21.7 ps, -38.0 ps without lead, 95 endpoints under
  10 ps, all into ``base_end_s7``. At 0.709 ns it gives +20.3 ps and +4.0 ps
  without lead, the figures of run 011 in the specification, so run 014 has
  not moved this path.
- ``unit registers``: -17.4 ps (-15.3 ps without lead), the carry of the
  event stall counter (``stall_count[2]`` to ``stall_count[31]``), whose
  flops sit behind the gate fed from the parent net (clock arrival 317 to
  319 ps against about 342 ps at the other core registers).
- ``unit ring_bridge``: -9.5 ps (-14.6 ps without lead), ``opcode`` to
  ``response_data``, the register read multiplexer.
- ``unit lookup``: -8.4 ps (+1.2 ps without lead), ``tag_3`` to
  ``u_overflow.slot``.
- ``engine other``: -1.7 ps (+0.7 ps without lead), ``seq_s6`` to
  ``seq_end_s7``. Its least without lead is -2.7 ps, ``slot_s9`` to
  ``count_recent``.
- ``engine cycle 7``: +3.0 ps (+4.2 ps), 4 endpoints under 10 ps.
- ``engine cycle 8``: +1.8 ps (+12.5 ps), 1 endpoint under 10 ps.
- Flow table inputs: +3.9 ps (+19.4 ps without lead), 6 endpoints under
  10 ps.

In all, 160 endpoints of ``core_clk`` are under 10 ps. Every other class keeps
34 ps or more.

Engine cycles 7 and 8 have almost nothing to spare at 0.667 ns: +3.0 ps and
+1.8 ps with lead, +4.2 ps and +12.5 ps without. The paths that start at
``base_end_s7`` are the ones that a start-plus-length add moved from cycle 6
into cycle 7 would lengthen. Their comparisons keep +3.0 to +37.9 ps, and only
the paths to ``cur_end_s8`` (+180.4 ps) and ``window_s8`` (+122.4 ps) have
room. The add and its multiplexer take 325 ps on the worst read path, so
moving the add whole into cycle 7 does not fit in front of the comparisons.

The interval read data into the cycle 7 bases is -38.0 ps without lead, the
least over the class's endpoints as well as on its worst path.

Hold does not depend on the core period. At FF it keeps +16.7 ps in func and
+14.2 ps in shift, as at 0.709 ns. Without lead, the macro inputs at FF come
closest: interval inputs +5.1 ps, counter inputs +12.1 ps, flow table inputs
+13.4 ps and FIFO write inputs +4.0 ps, so the lead on those pins is what
holds them above 10 ps.

Fixes chosen from the table
---------------------------

- Interval read data (review finding SG-1). The add cannot move into cycle 7,
  so it leaves the read path. The interval macros hold each range's start and
  the low 31 bits of its end in place of its length, and the read recovers the
  end's top bit with a compare of the low bits, since a range spans less than
  2^31. The read value of every written word is the same as before, and the
  macros keep their sizes. This is the speed grade's timing patch.
- Event stall counter. In run 014 its gate is fed from the parent net, so its
  flops are clocked about 25 ps early. In the new layout every gate hangs at
  one level of the tree, which gives the counter's carry its cycle back.
- Flow table inputs (SG-2). They keep +19.4 ps without lead, so their lead
  request is lowered below the 20 ps of the other macros.
- The register read multiplexer, the overflow slot and the engine's other
  classes miss by under 10 ps. They are left to synthesis and repair at the
  new period, with the placement beside the macros.

Not checked
-----------

- Each endpoint contributes only its worst path with lead. A second path to
  the same endpoint with more lead could have less slack without lead than
  the least that the report gives.
- The slack without lead uses the mean clock arrival at each end, while the
  path itself uses late launch, early capture and the common path credit, so
  it is the slack at equal mean arrival, not a retimed path.
- The breakdown of cycle 7 by register and the interval path's timing report
  come from one-off sessions that are not part of the repository.
- The ten reset synchronizers form one class. The flow table and the
  overflow table are inside ``u_lookup``, and the counters' update inside the
  engines, so they have no class of their own.
