==============================
Whitethroat-TLC specification
==============================

Whitethroat-TLC correlates TCP retransmission and loss between two capture points of a network analyzer.
Tap A sits upstream and tap B downstream. Each tap delivers one 192-bit segment descriptor per transfer. The
block looks up the descriptor's flow in a shared flow table, updates that tap's list of covered sequence ranges
for the flow, counts, and emits one 128-bit event per descriptor on an AXI4-Stream output. Tap B's engine also
compares its holes against a per-flow high-water mark from tap A's engine, which splits tap B's loss into loss
between the taps and loss upstream of tap A.

The block is one flat level, ``whitethroat``, in ASAP7 at 1.41 GHz. It tracks 1,024 flows, holds 38 SRAM
macros and about 46,000 cells at synthesis (55,000 after layout), and takes one descriptor per tap every two core cycles. The ports, the descriptor and
event layouts, the register ring and every ordering rule seen at the ports are in the interface specification.
This document covers what happens inside.

Normal operation
================

A host first loads flows over the register ring. Each flow gets a slot (0 to 1,023) and an entry in one way of
the flow table. From then on the block runs without the host:

- The tap's parser writes descriptors into the tap's 64-deep two-clock FIFO.
- The core issues tap A's descriptors on even core cycles and tap B's on odd ones, so the shared hash unit and
  flow table see one lookup a cycle.
- The hash unit turns the five-tuple into eight way indices and a tag. The flow table and its overflow table
  return the flow's slot, or a miss.
- On a hit, the tap's interval engine reads the flow's range list and counters, classifies the segment as new,
  retransmitted, out of order or control, updates the list and counts what was lost.
- One event per descriptor, hit or miss, leaves in issue order.

The host reads counters and registers over the ring, and moves or loads flows while traffic runs. Counters are
16 bits, saturating, and cleared on read, so the host reads them often enough to keep them below saturation. A
line-rate flow saturates a count in about 93 us.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - setup uncertainty (ps)
     - relation
   * - ``core_clk``
     - chip PLL
     - 0.709
     - 25
     - main clock
   * - ``tapa_clk``
     - port group A
     - 1.111
     - 30
     - asynchronous
   * - ``tapb_clk``
     - port group B
     - 1.111
     - 30
     - asynchronous
   * - ``ring_clk``
     - control ring
     - 4.0
     - 120
     - asynchronous
   * - ``scan_clk``
     - test pad
     - 10.0
     - 120
     - shift mode only

Every functional clock runs within 2 % of its period in this table. Other frequencies are outside this
specification.

Hold uncertainty is 8 ps on every clock. The 120 ps on ``scan_clk`` is our own figure, since the requirements
leave it open.

There are two modes, ``func`` and ``shift``. Each functional clock root (core, tap A, tap B, ring) has a clock
mux (``tlc_clock_mux``) beside its port, and ``scan_mode`` drives the select of all four, so in ``shift``
``scan_clk`` drives every tree. The constraints hold the muxes by case analysis. We create no virtual or
generated clocks, and port delays are taken from the real clocks at their mean arrival at the registers.

Core pipeline
=============

An op issues at edge E0 and moves one stage per core cycle. E\ *k* is the edge that starts cycle *k* of the op.
Tap A's ops issue on even absolute cycles and tap B's on odd ones.

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - step
   * - E0
     - FIFO read (the register file captures the read enable and address)
   * - E1
     - descriptor registered
   * - c2
     - hash from the descriptor's second register (for the long route to the centre)
   * - E3
     - flow table captures the eight way indices, or the ring's write in a ring op's tap A slot
   * - c3
     - eight entries out, registered at E4, while the overflow entries are compared with the key and their hit
       and slot registered at E4
   * - c4
     - tag compare, lowest hitting way or else the overflow hit, slot, registered at E5 (op, slot, hit,
       sequence, length, timestamp, flags, tap)
   * - E6
     - interval, counter and (tap B) high-water read edges
   * - c6
     - read data registered at E7
   * - c7
     - bypass mux, classification and all serial comparisons
   * - c8
     - merge, trim and retirement, result at E9
   * - c9
     - counter update, event and mark formed, registered at E10
   * - E11
     - interval and counter write edges, event queue write
   * - E12
     - tap A's high-water write edge
   * - c12
     - ``evt_tvalid`` and ``evt_tdata`` from the output register
   * - E13
     - event leaves when ``evt_tready`` is high

An event therefore leaves 13 cycles after its FIFO read when the output is not held up.

Issue
-----

A descriptor op issues at E0 only when all of these hold:

- the cycle is its tap's (even for tap A, odd for tap B),
- its FIFO is not empty (as seen through the synchronized write pointer),
- the event queue has a credit,
- the init sequencer has finished,
- no ring op claims the cycle.

The event queue has 16 entries. Its credits are 16 minus the ops in flight that will write an event minus the
events queued. The skid and output registers behind the queue hold two more events without a credit, so with
``evt_tready`` low 18 descriptors issue before issue stops. A credit is held for at most 13 cycles when
``evt_tready`` stays high, and both taps together issue one descriptor a cycle, so 16 credits keep both taps at
full rate. Only descriptor ops take a credit, because ring ops produce no event. No stall signal runs back through
the pipeline.

A ring op that uses the pipe claims a pair of cycles: an even cycle (tap A's slot) and the odd cycle after it
(tap B's slot). It claims the first such pair after the core has captured the request and the init sequencer has
finished, and it takes that pair ahead of any descriptor.

Ops in the pipe
---------------

.. list-table::
   :header-rows: 1

   * - code
     - op
     - what it does
   * - 0
     - NONE
     - bubble
   * - 1
     - DESC
     - lookup and engine update, exactly one event, hit or miss
   * - 2
     - CLEAR
     - empties the slot's list and zeroes its counter half, tap A also writes mark 0
   * - 3
     - CREAD
     - returns the slot's counter half (64 bits) to the ring bridge and writes it back as 0

A LOAD_FLOW or LOAD_OVERFLOW request sends CLEAR down tap A in the pair's tap A slot and down tap B in its tap
B slot. A READ_COUNTERS request sends CREAD down the named tap's slot of the pair, and the other slot is a
bubble. WRITE_ENTRY and LOAD_FLOW write the flow table at E3 of the tap A slot, and WRITE_OVERFLOW and
LOAD_OVERFLOW write the overflow entry at the same edge. Register reads do not use the pipe.

Bypass
------

Each engine reads its single-port memories at E6 and writes them at E11. Tap A reads on even absolute edges and
writes on odd ones, tap B the reverse, so the reads and writes of the two taps never collide in one macro. An
op's read at E6 misses the writes of the same tap's ops issued 2 and 4 cycles earlier, because those write at
E9 and E7 of this op. The engine therefore compares and forwards:

- lists: on the slot, against every earlier op of the same tap that writes a list (DESC with a hit, CLEAR),
- counters: on the counter word address (``slot[9:1]``), against every earlier op of the same tap that writes a
  counter word (DESC with a hit, CLEAR, CREAD), and forwards the whole word, because two flows share a word.

The newest matching op wins, and otherwise the read data is used. Every result equals that of the ops run one
at a time in issue order. The loop from one result to the next is two cycles.

Event stall counter
-------------------

Release 1.3 adds the register EVENT_STALLS, which counts the core cycles with ``evt_tvalid`` high and
``evt_tready`` low, and a revision field in STATUS bits 11:8 that reads 1. The count is made of two parts:

- A stall flop in the event queue (``u_event_queue.stall``) registers ``evt_tvalid & ~evt_tready`` at every
  core edge. The core reset clears it.
- A 32-bit counter with a saturation flag in the registers unit counts the registered stall. It works like the
  miss counters, behind a clock gate of its own whose enable is the core reset, a clearing read of address
  0x04, or a registered stall while the flag is low. A clearing read loads the registered stall, so a
  registered stall in the cycle of the read becomes the first count after it.

The stall is registered at the south centre because of the ``evt_tready`` budget. The input delay of 320 ps
and the setup uncertainty of 25 ps leave 709 - 320 - 25 = 364 ps from the port to the first register, and the
read multiplexer stands by the ring bridge at the north centre, about a core height from the port (review
finding E1-7). Beside the event queue the flop sits next to the output register, whose enable already takes
``evt_tready``, so those 364 ps are spent at the south centre. The counter and its gate enable then start from
a register and have a full cycle to cross the core.

A stall in cycle t is held in the stall flop during cycle t + 1 and is in the count from cycle t + 2. A read
whose access (the ring bridge's EXECUTE cycle of READ_REG) falls in cycle c therefore returns the stalls of the
cycles up to c - 2 since the last clear, and the edge that ends cycle c clears the count and loads the stall of
cycle c - 1. The interface specification gives this trail at the ports.

Throughput
==========

Each tap issues one descriptor every two core cycles:

.. math::

   \frac{1}{2 \times 0.709\ \mathrm{ns}} = 705\ \mathrm{M\ descriptors/s\ per\ tap}

At minimum frame size, 400GbE carries 64-byte frames with 20 bytes of preamble and gap, so 84 bytes a frame:

.. math::

   \frac{400 \times 10^{9}}{84 \times 8} = 595\ \mathrm{M\ frames/s}

Each tap has 18% headroom over line rate. A tap link takes one transfer per ``tapX_clk`` cycle, 900 M/s, so a
burst faster than 705 M/s fills the FIFO at 195 M/s. The 64 entries absorb a burst of about 270 descriptors at
the link's full rate before ``tapX_ready`` drops. Without lags this would be 64 / (1 - 705/900) = 295. The first
read waits for the write pointer's synchronizer, and the tap side counts against a synchronized copy of the read
pointer, so about five entries fewer are free than the reads alone give. Each entry is worth 900/195 = 4.6
descriptors of burst, and a burst into an empty FIFO is taken for 267 to 271 descriptors at 0.709 ns, by clock
phase.

A ring request that uses the pipe takes one issue slot from each tap. The shortest is READ_COUNTERS, 3 bytes in
and 9 out, and only one request is outstanding at a time, so a request takes at least 12 ring cycles (68 core
cycles). The ring can therefore take at most one slot in 34 from each tap, which still leaves 684 M/s per
tap.

The events of both taps share one output, one event per core cycle at full rate.

Memories
========

Every macro sits behind a wrapper with the macro's own pin names. The platform's behavioural models OR writes
into the word or have the wrong ports, so simulation uses our own models (a write replaces the word). SRAM
contents are random at power-up and survive every reset.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - organisation
     - words and bits
   * - descriptor FIFOs
     - fakeregfile_64x64
     - 6
     - 3 per tap side by side, write on the tap clock, read on ``core_clk``, mask tied high
     - 64 descriptors x 192 bits = 3 x 64 x 64 per tap
   * - flow table
     - fakeram7_128x64
     - 8
     - one per way, each way indexed by its own 7-bit hash
     - 8 ways x 128 entries x 64 bits = 1,024 entries
   * - high-water marks
     - fakeregfile_128x64
     - 4
     - macro ``slot[9:8]``, address ``slot[7:1]``, half ``slot[0]``, mask picks the half
     - 1,024 marks x 32 bits = 4 x 128 x 64
   * - intervals
     - fakeram_256x128
     - 16
     - per tap 4 banks (``slot[9:8]``) x INTERVALS/2 lanes, address ``slot[7:0]``
     - 1,024 flows x 4 ranges x 64 bits = 8 x 256 x 128 per tap
   * - counters
     - fakeram_256x128
     - 4
     - per tap, macro ``slot[9]``, address ``slot[8:1]``, half ``slot[0]``
     - 1,024 flows x 64 bits = 2 x 256 x 128 per tap

The high-water regfiles have both ports on ``core_clk``. Lane *j* of the interval memory holds ranges 2\ *j*
(bits 63:0) and 2\ *j*\ +1 (bits 127:64). In the counter and high-water words, ``slot[0]`` = 0 selects the
lower half. The counter macro has no write mask, so every counter write is a read-modify-write of the whole
word.

Sizing parameter
----------------

``INTERVALS`` is the number of ranges kept per flow and tap. It may be 2, 4 or 6, and we build 4. A macro word
holds two ranges, so the setting changes only the number of interval lanes. Throughput and the other memories
stay as they are.

.. list-table::
   :header-rows: 1

   * - INTERVALS
     - interval macros per tap
     - macros in all
     - macro area (um2)
   * - 2
     - 4
     - 30
     - 22,271
   * - 4
     - 8
     - 38
     - 33,507
   * - 6
     - 12
     - 46
     - 44,743

The requirements expected about a third of the cells to go at 2 with the eight macros. Synthesis gives 28,370
cells at 2 against 36,808 at 4, 23% fewer, because only the engines' range logic scales with the setting
(``runs/size.rst``). The floorplan below is derived for 4. Release 1.2 builds 2 as a second level,
``whitethroat_i2``, with its own outline (see the derivative's section).

Per-flow state
==============

Flow table entry
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:53
     - slot
   * - 52:0
     - tag

A lookup reads way *w* at index ``idx_w`` for every way. A way hits when its entry is valid and its tag equals
the descriptor's tag. The lowest hitting way gives the slot. The host places flows by cuckoo moves and gives
every flow its own slot, so a move keeps the flow's state. The hash, tag and placement rules are in the
interface specification.

Overflow table
--------------

Eight overflow entries in registers hold flows that no cuckoo sequence can place in the ways, and give the
host a free entry during moves. Each entry has these fields:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - valid
     - 1
   * - index (the flow's way 0 index, ``idx_0``)
     - 7
   * - slot
     - 10
   * - tag
     - 53

The key of a lookup is ``{idx_0, tag}``, 60 bits, so an overflow entry tells flows apart exactly as well as a
way entry does. Every lookup compares its key with all eight entries in c3, while the ways' read is in flight.
An entry hits when it is valid and its index and tag equal the key. The slot comes from:

1. the lowest hitting way, when any way hits,
2. otherwise the lowest hitting overflow entry,
3. otherwise none, and the descriptor misses.

A flow that stands in a way and in an overflow entry at once (during a move) carries the same slot in both, so
the priority does not change the result.

The overflow entries are written only by the ring requests WRITE_OVERFLOW and LOAD_OVERFLOW, and read by
register reads. WRITE_ENTRY and LOAD_FLOW never change them, and the overflow requests never change a way. The
core reset clears every valid bit, and an entry with valid = 0 reads as 0. The init sequencer does not touch
them.

Range word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - ``u``, flag of the hole below this range (1 upstream, 0 between the taps)
   * - 62:32
     - ``len``, 31 bits
   * - 31:0
     - ``start``

A range covers [start, end) with end = start + len modulo 2^32. A range with len = 0 is empty. Each list is
kept sorted with the lowest range in position 0 and the empty ranges in the top positions. After every update
len is at most 2^30, so 31 bits suffice. Storing the length rather than the end leaves bit 63 free for the flag.
The flag of position 0 describes no hole and is kept as the rules below leave it.

The speed grade ``whitethroat_1500`` holds the low 31 bits of the end in bits 62:32 in place of len, so that
the read of a list needs no add behind the bank select. Because len is below 2^31, the end's bit 31 is the
start's bit 31, inverted where the low 31 bits of the end are below those of the start, and the range is empty
where the two sets of low bits are equal. A word written this way reads back the start, end and flag that the
length form gives, and ``make check-interval-word`` proves that for every word from the engine's own
expressions. The macros keep their size.

Counter half
------------

.. list-table::
   :header-rows: 1

   * - bits
     - tap A
     - tap B
   * - 15:0
     - segments
     - segments
   * - 31:16
     - retransmitted
     - retransmitted
   * - 47:32
     - out of order
     - lost between the taps
   * - 63:48
     - lost
     - lost upstream

Every count saturates at 0xFFFF and is cleared when read over the ring.

High-water mark
---------------

Tap A's mark for a slot is the end of tap A's lowest range after tap A's latest op on the slot. A mark of 0 means
none (empty list), and a true end of 0 is written as 1. Every tap A op that writes a list (DESC with a hit,
CLEAR) writes the slot's mark at its E12. CLEAR writes 0.

Serial arithmetic
=================

All sequence comparisons are modulo 2^32:

- diff(x, y) = (x - y) mod 2^32
- ahead_or_equal(x, y) holds when diff(x, y) < 2^31, that is when bit 31 of x - y is 0
- behind(x, y) holds when diff(x, y) >= 2^31
- le(x, y) = ahead_or_equal(y, x) and lt(x, y) = behind(x, y)

At exactly 2^31 apart, x counts as behind y and y counts as behind x, so lt(x, y) and lt(y, x) both hold. The
window below keeps every range and every segment inside the list well within 2^31 of each other, so this case
arises only for a segment far from the list. min and max below use le. The classifier computes bit 31 of each
difference with a prefix carry tree for speed, and ``make check-compare`` proves every one of its comparisons
equal to these definitions for all operands, at two and four intervals on both taps.

Engine update rule
==================

The rule applies to one DESC op with a hit, on one tap's list of its slot. The segment is [a, b) with
a = sequence and b = sequence + length mod 2^32. L is the list after the bypass, with k non-empty ranges
r_0 < ... < r_(k-1), where r_i = [s_i, e_i) with flag u_i. N = INTERVALS. M is the mark read by tap B.

mark_flag(x) is 0 (between the taps) on tap B when M is not 0 and le(x, M), and 1 (upstream) otherwise. On tap A
it is always 1.

1. Control. If length = 0, the class is CONTROL (3). The list is unchanged and nothing is lost.
2. Empty list. If k = 0, the class is NEW (0), and L becomes the single range [a, b) with u = 1.
3. Classify. Let H = e_(k-1) and W = H - 2^30.

   a. If b = W or lt(b, W), the class is RETRANSMITTED (1) and the list is unchanged. A segment whose end lies
      exactly 2^31 past W counts as below the window here, so an accepted end always lies less than 2^31 above W.
      Without this, such a segment would be inserted below every range and a later merge could build a range
      longer than the 31-bit length field holds.
   b. Else if some i has le(s_i, a) and le(b, e_i), the class is RETRANSMITTED and the list is unchanged.
   c. Else the class is NEW if lt(H, b), and OUT_OF_ORDER (2) otherwise.

4. Clamp. a' = W if lt(a, W), else a' = a.
5. Merge or insert. The ranges with le(s_i, b) and le(a', e_i) touch [a', b). They are contiguous, r_f to r_l,
   and become one range [min(a', s_f), max(b, e_l)) with flag u_f. If no range touches, the new range [a', b) is
   inserted before r_j, where j is the first position with lt(b, s_j):

   - 0 < j < k: the new range takes u_j, and r_j keeps u_j (the hole splits, both parts keep its flag),
   - no such j (above all ranges): the new range takes mark_flag(a'),
   - j = 0 (below all ranges): the new range takes u = 1, and r_0 takes u = mark_flag(s_0), because a new hole
     opens below it.

6. Trim. Let H' be the end of the new top range and W' = H' - 2^30. Every range with le(e_i, W') is dropped, and
   the hole above it is counted as lost with the flag of the range above it. Several holes may be counted in one
   update. Every remaining range with lt(s_i, W') gets s_i = W', with len reduced to match. If any range was
   dropped, the lowest remaining range then starts at W', so the holes just counted stay covered and a late
   segment inside one of them counts as retransmitted instead of opening it again. Flags are not changed.
7. Retire. If the list now holds N + 1 ranges, the lowest hole (below r_1) is counted as lost with flag u_1, and
   r_0 and r_1 merge into [s_0, e_1) with flag u_0.
8. Count. Segments increments for every DESC with a hit. Retransmitted increments for class 1, and on tap A out of
   order increments for class 2. Tap A adds every counted hole to lost. Tap B adds holes with flag 0 to lost
   between the taps and holes with flag 1 to lost upstream. Counts saturate at 0xFFFF.

Steps 4 to 7 run only for the classes NEW and OUT_OF_ORDER of step 3, and step 8 runs for every DESC with a
hit. A list that is left unchanged is still written back. At most N holes are counted in one update, which
fits the event's 3-bit fields.

A miss updates neither list nor counters. Its event carries hit = 0, slot 0 and class 0, and the tap's miss
register increments.

Mark reads and their approximation
----------------------------------

Tap B reads the mark at E6 of its op, on odd absolute edges, and tap A writes it at E12 of its op, on even ones,
so a word is never read and written on one edge. A tap B op issued at cycle t reads the mark as written by tap
A's ops issued at cycle t - 7 or earlier. The tap A ops issued 1, 3 and 5 cycles before it are not seen yet. The
wrapper asserts that the two ports never address the same word on one edge.

The split between loss between the taps and loss upstream is approximate in these ways:

- The flag of a hole is decided once, when tap B opens the hole, from tap A's mark at that time. The mark stops
  at tap A's lowest hole, so a hole of tap B above a lower, still open hole of tap A counts as upstream even when
  tap A saw those bytes.
- The mark that tap B reads may be a few cycles old, and tap B's descriptors may run ahead of or behind tap A's by
  the FIFOs' fill.
- Tap A's mark also moves past holes that tap A has retired as lost. A hole that tap B opens only after that
  counts as between the taps, although tap A did not see its bytes.
- After LOAD_FLOW or LOAD_OVERFLOW, tap B's descriptors issued 3 and 5 cycles after the pair's tap A slot still
  read the slot's previous mark.

Resets
======

The four resets are active low and synchronous in every domain. Each raw reset reaches the logic only through a
synchronizer in each domain where it acts: two stages into a tap clock or ``ring_clk``, three into
``core_clk``. Every flop is a scan flop without a reset pin. Every clock runs during reset, and resets may be
asserted and released in any order and overlap.

Each tap FIFO and the ring bridge have one reset request each, the OR of the two raw resets on their sides
(``~tapX_rst_n | ~core_rst_n`` for FIFO X, ``~ring_rst_n | ~core_rst_n`` for the bridge), synchronized into both
sides. The ring side (node and bridge) is reset by the bridge's request as a whole.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``tapa_rst_n`` or ``tapb_rst_n``
     - FIFO X is emptied and its contents dropped. ``tapX_ready`` is low until the tap side is released. Ops
       already issued complete and their events leave. The core, the other tap and the ring are untouched.
   * - ``core_rst_n``
     - Both FIFOs and the ring bridge are reset. The pipeline and event queue are dropped and ``evt_tvalid`` is
       low. A ring request held by the bridge gets no response. The miss registers, the event stall count and
       every overflow entry are cleared, and the init sequencer zeroes every flow-table, interval, counter and
       high-water word after release, so the host must load every flow again.
   * - ``ring_rst_n``
     - The ring node and bridge are reset and a partly received request is dropped. An op that the core has
       already captured completes, and its response is dropped. ``ring_out_frame`` is low.

Assertion and release
---------------------

Let S be the number of synchronizer stages of a side and D its pointer-reset delay. The synchronizer output rises
at most S + 1 edges after the raw reset falls (one edge for a metastable first stage). The side then holds its
pointers (or toggles) for D cycles, so that the other side has held its own synchronizer in reset first, and
resets them at the edge after. The core side waits longer than the tap and ring sides for that reason, and the
core side of the bridge longest, because the ring side's synchronizer needs up to 12 ns.

.. list-table::
   :header-rows: 1

   * - side
     - S
     - D
     - when its synchronizer output rises
     - D + 1 edges later
     - on release
   * - tap side of FIFO X
     - 2
     - 4
     - ``tapX_ready`` clears at the next edge, the read-pointer synchronizer is held in reset
     - write pointer and its Gray copy reset
     - out of reset at most 3 edges after the raw reset rises, ``tapX_ready`` rises at the next edge
   * - core side of FIFO X
     - 3
     - 8
     - FIFO X is no longer read, the write-pointer synchronizer is held in reset
     - read pointer reset
     - out of reset at most 4 edges after the raw reset rises
   * - ring side of the bridge
     - 2
     - 4
     - no byte is taken and ``ring_out_frame`` is low, the response-toggle synchronizer is held in reset
     - request toggle and the ring's copy of the response toggle reset
     - out of reset at most 3 edges after the raw reset rises, then the first request begins after a cycle with
       ``ring_in_frame`` low
   * - core side of the bridge
     - 3
     - 32
     - no request is captured, the request-toggle synchronizer is held in reset, the core's copy of the request
       toggle resets
     - response toggle reset
     - out of reset at most 4 edges after the raw reset rises

A descriptor accepted on the edge at which ``tapX_ready`` clears, or earlier but not yet written, is dropped with
the FIFO's contents. A descriptor accepted just before the raw reset falls may still be read by the core before
its side sees the reset, so it may produce its event or be dropped, and never produces two.

After ``core_rst_n`` the core side leaves reset, the init sequencer runs and the first op issues when it ends.
The FIFOs fill meanwhile.

Minimum reset lengths
---------------------

A raw reset must last until every side that it reaches has reset its pointers or toggles, S + D + 2 cycles of
that side's clock, so that no side can be released before. The first extra cycle covers a metastable first
stage and the second the resetting edge.

.. list-table::
   :header-rows: 1

   * - side
     - S + D + 2
     - time
   * - tap side of a FIFO
     - 8 tap cycles
     - 8.9 ns
   * - core side of a FIFO
     - 13 core cycles
     - 9.2 ns
   * - core side of the bridge
     - 37 core cycles
     - 26.2 ns
   * - ring side of the bridge
     - 8 ring cycles
     - 32.0 ns

.. list-table::
   :header-rows: 1

   * - reset
     - sides reached
     - needed
     - specified minimum
     - the minimum in cycles
     - margin
   * - ``tapX_rst_n``
     - tap X, core
     - 9.2 ns
     - 36 ns
     - 32 tap, 50 core
     - 26.8 ns
   * - ``core_rst_n``
     - both taps, core, ring
     - 32.0 ns
     - 36 ns
     - 32 tap, 50 core, 9 ring
     - 4 ns, one ring cycle
   * - ``ring_rst_n``
     - ring, core
     - 32.0 ns
     - 64 ns
     - 16 ring, 90 core
     - 32 ns

A core reset is bound by the ring side of the bridge, so its margin is one ring cycle, and the ring side's D must
not grow. A shorter reset is outside this specification. Every reset also clears the pipeline and handshakes
behind it within these lengths. The core pipeline, event queue and registers clear at the edge after the core's
own synchronized reset rises, at most 5 core edges after assertion.

Init sequencer
--------------

After the core side leaves reset, the init sequencer writes zero to every flow-table, interval, counter and
high-water word for 256 cycles, all memories in parallel at the same address (the 128-word memories take the low
seven bits). STATUS bit 0 rises when it ends, and issue may start at the next cycle. Ring ops that use the pipe wait
for it, and register reads do not.

Clock-domain crossings
======================

Every crossing has ``set_max_delay -ignore_clock_latency`` of the destination period and ``set_false_path
-hold``, with its reason in the constraints. We plan no multicycle path.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``tapX_clk``
     - ``core_clk``
     - FIFO X write pointer, 7 bits
     - Gray code, 3-stage synchronizer
   * - ``core_clk``
     - ``tapX_clk``
     - FIFO X read pointer, 7 bits
     - Gray code, 2-stage synchronizer
   * - ``tapX_clk``
     - ``core_clk``
     - FIFO X data, 192 bits
     - written on ``tapX_clk``, read on ``core_clk`` only after the write pointer has passed the synchronizer
   * - ``ring_clk``
     - ``core_clk``
     - request toggle and the held request (88 bits)
     - toggle through a 3-stage synchronizer, the request captured when the toggle differs from the core's copy
   * - ``core_clk``
     - ``ring_clk``
     - response toggle and the held response (72 bits)
     - toggle through a 2-stage synchronizer, the response sent when the toggle differs from the ring's copy
   * - raw resets
     - each domain
     - FIFO, bridge and core reset requests
     - 2-stage synchronizer into the tap and ring clocks, 3-stage into ``core_clk``

The ring bridge uses the toggle-and-compare strobe of Kemnitz, Entwurf digitaler Schaltungen, section 4.4 (input
synchronization) in each direction. The request and response registers stay unchanged from the toggle flip until
the other side has taken them. For the request this is proved on the ring node by induction (``make
check-ring-hold``): no bit of the opcode or payload changes at any ring edge while the node is busy. ``scan_mode``
is static within a mode.

Clock gating
============

Release 1.1 gates the clocks of the macros and of the register groups that load on one condition. Every gate is
``tlc_clock_gate``, which instantiates the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``) as a cell, so
that RTL and gate-level simulation agree. Its latch takes the enable while the clock is low and its AND passes
the next high phase. The test enable is ``scan_en``, so every gated branch runs in ``shift``. The function,
the ports and the cycle timing of 1.0 are unchanged.

Macros
------

Each macro clock pin has a gate of its own inside the memory wrapper, enabled by the access that the macro takes
on that edge. A wrapper sees every access, so init's writes, ring loads, counter reads and clears are all
included. The macro models hold their contents and read data on an edge without enable, so the gate changes
nothing at their outputs.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - gates
     - enable
   * - interval SRAM (``fakeram_256x128``)
     - 16
     - one each
     - init, or a list read or write on that bank
   * - counter SRAM (``fakeram_256x128``)
     - 4
     - one each
     - init, or a counter read or write on that macro
   * - flow-table way (``fakeram7_128x64``)
     - 8
     - one each
     - init, a lookup, or a ring write of that way
   * - high-water file (``fakeregfile_128x64``)
     - 4
     - write port and read port
     - the port's enable
   * - tap FIFO part (``fakeregfile_64x64``)
     - 6
     - write port (tap clock) and read port (core clock)
     - the port's enable

Register groups
---------------

A group of at least eight flops that loads on one condition has a gate, so that one gate replaces at least eight
enable multiplexers. Behind its gate a register takes its new value on every gated edge.

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - flops
     - enables
   * - tap engine (each)
     - 13 (12 in engine B)
     - 2,077 in engine A, 2,035 in engine B
     - the stage's op (descriptor words of stages 6 and 8, class, events, counter reads), the list and counter
       write strobes, the list stage valid bits and the mark write
   * - event queue
     - 19
     - 2,208
     - push and the entry's write select for each of the 16 entries, the pointers, the skid register
   * - flow overflow table
     - 9
     - 631
     - the write strobe and each entry's write select
   * - ring bridge
     - 2
     - 153
     - request capture, response
   * - register block
     - 2 (3 from release 1.3)
     - 66 (99)
     - a miss or, from release 1.3, a registered stall while not saturated, a clear, or reset
   * - ring node
     - 10
     - 80
     - the opcode and each payload byte while it is received
   * - init sequencer
     - 1
     - 9
     - active, or reset

These stay ungated: synchronizers and reset synchronizers, the clock muxes, the ring node's serial shift
register, the lockup latches, registers that load on every edge (the lookup stages, the flow table's write
path, the tap FIFO stage registers), groups under eight flops, and the event output register, whose enable
follows ``evt_tready``, a late input. The event stall flop of release 1.3 takes ``evt_tready`` too and is
ungated for the same reason.

Resets
------

The registers reset synchronously. A gated group that resets takes its reset into the gate's enable (enable =
load or reset) and keeps its reset branch behind the gate, so that every gated group holds its reset value when
any reset ends. The four-state reset check shows no gate enable unknown after reset.

Enable timing
-------------

The gate samples its enable while its clock is low, so the enable must be stable before the rising edge at the
gate, which comes earlier than at the flops behind it by the gate's delay and its branch. Every enable comes from
a register or a few gates behind one. The gate's setup is timed at SS with the core clock's 25 ps of uncertainty
and keeps the 10 ps margin of the other paths, and its hold at FF.

The FIFO read decision is the late one (review finding CG-2): ``read`` is made in the issue logic at the centre
and crosses to the FIFOs at the west and east edges. It comes from the issue logic's registers, and timed at
placement and after routing its gate meets setup with more than 100 ps, so the read ports are gated. In run
011 the FIFO read gate enables meet setup by +131.1 ps at SS and hold by +155.8 ps at FF, and the worst of all
883 gate enables by +93.6 ps and +58.4 ps.

Gates in the trees
------------------

The gates are part of the clock trees. A macro's gate stands beside its clock pin. A register group's gate is
copied before the scan chains are stitched, so that each copy drives a cluster of at most 12 flops from their
centre, one level above its sinks, and the chains keep each copy's flops together. A group spread over its unit
otherwise needed three levels and 100 ps of tree below its gate at SS, which took the core clock's insertion
over 380 ps. Hold repair may use the kit's HB delay cells, which give about twice the delay of a buffer for the
area.

Floorplan
=========

Core size
---------

The outline is twice as wide as tall and sized so that macros and cells fill 62% of the core.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 20
     - 28,089.6
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 8
     - 2,889.2
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 4
     - 1,123.6
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 6
     - 1,404.5
   * - all macros
     -
     - 38
     - 33,506.9

The cell area is an estimate until synthesis: 78,000 cells at about 0.14 um2 each, 11,000 um2. Then:

.. math::

   A_{core} = \frac{33\,507 + 11\,000}{0.62} = 71\,785\ \mathrm{um^2}, \qquad
   h = \sqrt{A_{core} / 2} = 189.5\ \mathrm{um}, \qquad w = 2h = 378.9\ \mathrm{um}

We take a core of 380.0 x 189.81 um (7,037 sites of 0.054 um by 703 rows of 0.27 um), which starts at 61.7%.
The cells fill 28% of the 38,600 um2 left beside the macros.

At RTL freeze the planned size is corrected to the measured count. Synthesis of commit 16ca3e0 gives 45,773
cells, and run 003 holds 55,134 after layout, with the 38 macros. The floorplan step sizes the core from the
synthesized netlist by the rule above, so the frozen outline is a core of 359.64 x 179.82 um (64,670 um2) in a
die of 363.96 x 184.14 um (67,020 um2), the specification's outline limit.

Release 1.1 derives the outline again from the gated netlist by the same rule, with the macros and pins on the
same sides and in the same order (review finding CG-1). Synthesis of commit 857987a gives 36,770 cells and
5,838.2 um2, against 6,675.7 um2 in 1.0, so the core is 356.40 x 178.20 um (63,510 um2) in a die of 360.72 x
182.52 um (65,839 um2), which starts at 62.0%. Kept at the 1.0 outline, the gated netlist would start at 60.8%.

Placement from the data flow
----------------------------

Descriptors enter at the west and east edges, meet in the centre at the hash unit and flow table, go back out to
each tap's engine and memories, and leave as events at the south centre. The floorplan follows that path:

- Tap A's FIFOs stand in a column of three against the west edge at mid-height, by tap A's ports. Tap B's
  mirror them at the east edge.
- Tap A's 8 interval and 2 counter macros fill the west half in two rows, along the north and south edges. The
  north row holds lane 0 of banks 0 to 3 and counter macro 0, the south row lane 1 and counter macro 1. Tap B's
  rows mirror them in the east half.
- The flow table (two columns of four) and the four high-water macros stand in the centre between the engines,
  with the hash unit, issue logic and event queue.
- The event queue and output register sit at the south centre, the ring node and bridge at the north centre.

Every fakeram and fakeregfile has all its signal pins on its left edge, on M4. In each row the interval macros
form pairs whose pin edges face each other across one channel, with the left macro of a pair mirrored (MY). The
counter macro faces the centre. The FIFO column on the west edge is mirrored so that its pins face the core,
and the east column is not. A pair's 534 signal pins turn onto M3, M5 and M7 in the channel, which give about 64
vertical tracks per um before the straps, so a 12 um channel is about 70% full. A row is then about 126 um wide
(two pairs of 45.4 um, a counter with its channel, and small gaps), starting about 20 um from the edge beside the
FIFO column. The two 84 um rows leave a band of 22 um between them for the engine's logic, which also spreads
into the 88 um wide centre region.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - tap A and its clock and reset
     - 196
     - M4
   * - east
     - tap B and its clock and reset
     - 196
     - M4
   * - south
     - events, ``core_clk``, ``core_rst_n``
     - 132
     - M5
   * - north
     - ring, test
     - 55
     - M5

The tap pins face their FIFO column, and the event and ring pins stay within the centre third of their edges.
Every pin is on one layer, M4 on the side edges and M5 on the top and bottom, at 0.432 um pitch, which holds
the 196 pins of a side edge in 85 um.

Power grid and IR drop
======================

The grid uses the standard-cell rails on M1 and M2, straps on M5 and M6, and M8 and M9 for power only, fed over
block pins on M9. Signals route on M1 to M7. The macros' supply pins are on M4 and are reached by the M5
straps.

Static IR drop must stay within 3% per rail, which is 21 mV on VDD and on VSS at 0.70 V. The macro power figures
are estimates:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each (mW)
     - total (mW)
   * - fakeram_256x128
     - 20
     - 2.0
     - 40.0
   * - fakeram7_128x64, fakeregfile_128x64, fakeregfile_64x64
     - 18
     - 0.8
     - 14.4
   * - all macros
     - 38
     -
     - 54.4

The macros alone draw about 78 mA at 0.70 V. Cell power comes from the workload run's activity once the design
is synthesized, and has not been computed yet. The densest load is the two rows of 256x128 macros in each half.

Timing budgets
==============

Setup is met at SS (0.63 V, 100 C) in both modes, and hold at SS, TT and FF in both modes. Every cell and net
carries a 5% derate, early and late. The fakeram and fakeregfile views are typical only, so they carry 10%, and
every figure that rests on them is an estimate.

At SS an RVT scan flop has about 90 ps clock-to-output and 39 ps setup. A fakeram has 218 ps clock-to-output and
50 ps setup. We assume about 150 ps of clock path below the common point, which costs 15 ps at 5% early and late,
and the SRAM clock pins arrive 20 ps before the register mean (see below).

.. list-table::
   :header-rows: 1

   * - ps
     - flop to flop
     - flop to SRAM
     - SRAM to flop
   * - period
     - 709
     - 709
     - 709
   * - setup uncertainty
     - -25
     - -25
     - -25
   * - launch, derated
     - -94
     - -94
     - -240
   * - setup, derated
     - -41
     - -55
     - -41
   * - clock path derate
     - -15
     - -15
     - -15
   * - SRAM clock 20 ps early
     -
     - -20
     - +20
   * - left, derated
     - 534
     - 500
     - 408
   * - logic budget (left / 1.05, rounded down to 5 ps)
     - 505
     - 475
     - 385

SLVT scan flops on the engine loop buy about 60 ps where a path needs it. Placed WNS at SS must be within 35 ps
before layout work goes on.

Clock trees
-----------

- Insertion delay is at most 380 ps on ``core_clk``, ``tapa_clk`` and ``tapb_clk``, because the parsers and the
  capture buffer share these roots.
- Skew is within 60 ps per domain, SRAM and FIFO clock pins included. We build the trees to 50 ps at every
  corner, so that a fresh extraction and a rebuild stay inside the limit. The clock tree check holds each corner
  to 50 ps.
- No SRAM or FIFO clock pin leads the register mean of its clock by more than 30 ps at SS, as derived below.
- In release 1.1 the clock gates are part of the trees, and every sink behind a gate counts in the insertion
  and the skew. Run 011 has 362.6 ps of insertion and 46.0 ps of skew on ``core_clk`` at SS.

Macro clock lead
----------------

The lead of a macro clock pin is the clock arrival at the registers of its paths minus the arrival at the pin.
Lead moves slack from one side of the macro to the other:

- On the macro's inputs, setup at SS loses the lead and hold at FF gains the lead at FF, which is about two thirds
  of that at SS because the whole tree is faster there.
- On its read data into registers, setup at SS gains the lead and hold at FF loses it.

We took the worst path of each class from the routed layout of run 005, which asked every macro pin for 45 ps,
with one corner loaded a session and the sign-off derates (``make report-paths``), and took off the lead that each
path had:

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slack (ps)
     - lead on the path (ps)
     - slack without lead (ps)
   * - interval read data to registers
     - setup, SS
     - +29.3
     - 25.1
     - +4.2
   * - flow table inputs
     - setup, SS
     - +36.7
     - 39.5
     - +76.2
   * - high-water read data to registers
     - setup, SS
     - +141.6
     - 38.0
     - +103.6
   * - interval inputs
     - setup, SS
     - +90.0
     - 41.4
     - +131.4
   * - FIFO read data to registers
     - setup, SS
     - +238.3
     - 45.4
     - +192.9
   * - counter read data to registers
     - setup, SS
     - +252.0
     - 31.8
     - +220.2
   * - read data of every group to registers
     - hold, FF
     - +138.9 or more
     - 23 to 30
     - +169 or more

From these:

- Only the interval macros' read data needs lead for setup. It closes at +4.2 ps without lead (-2.7 ps in run
  006), so the flow repairs setup to a 15 ps margin, which holds that path without relying on the lead. In run
  008 its worst path had no lead at all (the macro pin 1.4 ps after the register) and met setup by +38.0 ps.
- Every other class has 75 ps or more of setup without lead, and no read data comes near a hold miss. There the
  lead only saves hold buffers on the 4,388 macro inputs. An input needs 50 ps of hold and the 8 ps of
  uncertainty, and at FF the launching scan flop's clock-to-output (about 40 ps), the inverter on its QN output and
  the common clock path credit give most of it. The worst flow table input in run 005 held by +18.2 ps with its
  macro pin 9 ps after its register.
- The registers spread up to 13 ps above their mean at SS, so a lead of 30 ps at most keeps the skew under
  45 ps. That is the only bound on the lead.

We ask for 26 ps on the interval macros and 20 ps on the others, which the tree builds as skew. The lead that
comes out moves with the placement by up to 10 ps either way for the same request (runs 006 and 007). In run 008
the core clock's macro pins lay from 18.8 ps ahead of the register mean to 4.6 ps after it at SS. In run 009,
the final route, they lie 6.3 to 22.2 ps ahead, and the tap FIFOs' write clock pins 15.9 to 20.0 ps ahead.

In release 1.1 each macro clock pin stands behind its gate, and the tree builds the same requests at the gate's
input. We derived the lead again from the routed paths of run 011, the 1.1 layout (``make report-paths``, SS in
func):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slack (ps)
     - lead on the path (ps)
     - slack without lead (ps)
   * - interval read data to registers
     - setup, SS
     - +20.3
     - 16.3
     - +4.0
   * - flow table inputs
     - setup, SS
     - +49.3
     - 15.9
     - +65.2
   * - interval inputs
     - setup, SS
     - +87.4
     - 28.2
     - +115.6
   * - counter inputs
     - setup, SS
     - +93.4
     - 13.7
     - +107.1
   * - FIFO read inputs
     - setup, SS
     - +130.2
     - 17.6
     - +147.8
   * - read data of every group to registers
     - hold, FF
     - +152.9 or more
     -
     -

The conclusion of 1.0 holds: only the interval read data needs lead, the setup repair's 15 ps margin holds it
without relying on the lead, and every other class keeps 65 ps or more without it. The requests stay at 26 and
20 ps, and in run 011 the core macro pins lie 3.7 to 26.4 ps ahead of the register mean at SS, inside the 30 ps
bound, and the tap FIFO write pins 16.9 to 19.4 ps ahead.

Margins
-------

Sign-off extracts afresh and a rebuild moves the tree, so the block keeps these margins after routing:

.. list-table::
   :header-rows: 1

   * - figure
     - margin
     - reason
   * - setup at SS, both modes
     - +10 ps or more
     - sign-off read run 003's setup 2 ps above the flow's report, and rebuilds of one flow differ by a few
       picoseconds. The flow repairs to 15 ps.
   * - hold at SS, TT and FF, both modes
     - +10 ps or more
     - flat timing at the parent reads hold inside a block 4 to 6 ps worse than the block alone. The flow repairs
       to 10 ps beyond the 8 ps of uncertainty.
   * - clock skew, every corner
     - 50 ps or less
     - 10 ps below the limit, for extraction and rebuild
   * - hold buffers and delay cells
     - under 6% at every corner
     - the specification's limit. Runs 008 and 009 have 4.46% and 3.59%, against 2.84% in run 005 before the hold margin was raised.

Hold, threshold voltage and area
--------------------------------

- Hold buffers and delay cells stay under 6% of standard-cell area at every corner, about 660 um2 on the cell
  estimate. The main hold loads are SRAM inputs, scan shift and input ports.
- At most 28% of cells are SLVT. RVT is the base library (its BUFx4 drives every port in the constraints), with
  LVT and SLVT on critical paths and the clock trees.

Where hold lands
----------------

The hold-buffer report gives the figures of the final layout (run 009, timed on the sign-off extraction at
commit 6383b29). It holds 3,509 hold buffers and no delay cells, 3.59% of the standard-cell area, and FF sets
3,507 of them. SS and TT set none.

- The trees are capped near the parsers' and capture buffer's insertion, so the core tree is 311.2 ps at SS and
  204.4 ps at FF, and the tap trees about 160 ps and 100 ps. A port path then gets no help from the tree, and the
  tap input registers, which see the taps' 0 ps minimum input delay, take 959 of the 1,026 buffers of other
  paths (FF, func). Their worst hold at FF is +16.0 ps.
- The macro clock pins lead their registers by 6.3 to 22.2 ps at SS and 2.7 to 16.9 ps at FF, less than the
  macros' 50 ps input hold needs. The macro inputs take 792 buffers (0.75%), all set at FF, and the worst is a
  tap A FIFO write data pin at +14.7 ps, whose write clock leads by only 11 to 14 ps at FF. Read data into
  registers keep +142 ps or more, and the FIFO read ports +17.4 ps with 12 buffers.
- In shift, ``scan_clk`` drives every tree, and the core registers clock later than the tap and ring registers
  because the core tree is longer. Chains and lockup latches take 1,510 buffers (1.50%), 1,508 of them set at
  FF in shift, and the worst scan input holds by +14.8 ps. The 169 buffers on crossings are set in shift too,
  where the functional D pins of synchronizers and held words are timed across trees of unequal latency.
- Two buffers on a scan enable pin are timed in neither mode, because both hold ``scan_en`` constant.

In release 1.1 (run 011, timed on the sign-off extraction of the clean-checkout run of commit 8b745b9) the
hold repair may use the kit's HB delay cells. The layout holds 4,464 hold buffers and 1,025 delay cells, 4.37%
of the standard-cell area, nearly all set at FF. Scan chains and lockup latches take 2,208 of them (1.64%), the
macro inputs 759 (0.59%), crossings 363 and other paths 2,148, most of these on the tap input registers as in
1.0. The clock gate enables take 8, because an enable comes from a register and the gate's clock leads the
flops behind it. The worst hold is +16.4 ps in func and +15.1 ps in shift at FF.

Scan
----

Scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``), stitched by placement and clock leaf after
synthesis. A lockup latch is placed wherever a chain passes from one clock tree to another, because the trees'
insertion delays differ in ``shift`` too. No chain ends on a synchronizer's first stage. ``scan_out`` is the AND
of the chain outputs with ``scan_mode``, so it is constant in ``func``. ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift``.

Derivative whitethroat_i2
=========================

``whitethroat_i2`` is the same block with two ranges per flow and tap. It is a wrapper with exactly
``whitethroat``'s ports that holds ``whitethroat`` as ``u_tlc`` with ``INTERVALS`` = 2, so that its views carry
their own cell name and a chip can hold either part. Ports, clocks, modes, budgets, the event format, the ring
registers, the pipeline with its 13-cycle latency and the rate of one descriptor per tap every two core cycles
are those of ``whitethroat``. The status register reads 2 in its interval field.

A list holds two ranges, so a third range retires the lowest hole as lost where ``whitethroat`` would keep it
until the fifth. Every rule of the range list above holds with ``INTERVALS`` = 2.

Memories and size
-----------------

Each tap has four interval banks of one lane, so 8 ``fakeram_256x128`` hold the lists in place of 16. The other
22 macros are those of ``whitethroat``: 4 counter SRAMs, 8 flow-table ways, 4 high-water files and 6 FIFO files.
All 40 macro clock pins stand behind their gates, and the RTL has 108 clock gates in all (116 in
``whitethroat``).

Synthesis gives 28,370 cells and 4,679.9 um2 of standard cells, with 21,739.9 um2 of macros in the Liberty
view (22,271.0 um2 by their LEF outlines). The planned size is corrected to that count.

Outline
-------

The rule of ``whitethroat`` (2:1, 62% at the start, from the synthesized netlist) gives:

.. math::

   A_{core} = \frac{22\,271.0 + 4\,679.9}{0.62} = 43\,469\ \mathrm{um^2}, \qquad
   h = \sqrt{A_{core} / 2} = 147.4\ \mathrm{um}

snapped to a core of 294.84 x 147.42 um (43,465 um2, 546 rows) in a die of 299.16 x 151.74 um (45,394.5
um2) with the 2.16 um margin. The die area is the derivative's goal.

An 84 um macro no longer stacks on another in 147 um, so each of the 12 ``fakeram_256x128`` needs an x range of
its own. With the spacings of ``whitethroat`` (12 um pin channels between facing pin edges, 1.08 um between
backs) the row takes:

.. math::

   2 \times (6 \times 16.72 + 3 \times 12 + 2 \times 1.08) = 276.96\ \mathrm{um}

of the 294.84 um core. The rest is a 2.7 um side gap at each side edge, where the tap pins above the band and
the tap clock muxes find rows, and a 12.49 um gap at the north centre for the ring node and bridge by their
ports. The row stands an M4 track below the top (y = 65.544 um), which leaves a band of 63.4 um below it for
everything else.

Across the band, each half from the side edge to the centre holds:

.. list-table::
   :header-rows: 1

   * - group
     - widths (um)
     - sum (um)
   * - FIFO files, pin channel, back gap, core channel
     - 3 x 8.36 + 12 + 1.08 + 11.64
     - 49.80
   * - high-water files facing a pin channel, back gap
     - 2 x 8.36 + 12 + 1.08
     - 29.80
   * - flow table, two columns of two ways facing a pin channel
     - 2 x 16.72 + 12
     - 45.44

The two halves take 250.08 um and leave 44.79 um at the south centre for the event queue by its ports. The
flow-table columns are 2 x 21.6 + 1.08 = 44.28 um tall and the tallest files 33.6 um, which fit the band with
the 2.7 um strip of rows kept below them, so the event and core clock ports face rows.

Placement and pins
------------------

- Tap A's row, from the west edge: banks 0 and 1, banks 2 and 3, and counters 0 and 1, each pair facing a pin
  channel and the pairs back to back. The row is flipped (R180 and MX), so its clock pins face the band. Tap
  B's six mirror them about the centre line.
- The band: each tap's three FIFO files side by side in its south corner, the high-water files, then the
  flow-table columns toward the centre. Macros stand in R0 or its mirrors only.
- Pins keep their sides and order. The 196 tap pins (84.2 um at 0.432 um) start at the core's south edge
  (y = 2.16 to 86.41 um), so that most of them face the band. The event pins are centred on the south edge and
  the ring and test pins on the north edge, where 13 on each side stand over a counter's back. The macros block
  M1 to M4 only, so those wires run on M5 to M7.

``flow/macros_i2.tcl`` places the macros and ``levels/whitethroat_i2.mk`` holds the level's settings.

Clocks and hold
---------------

Insertion, skew and hold targets and margins are those of ``whitethroat``. We derived the macro clock lead
again from the routed paths of run 013, the derivative's layout (``make LEVEL=whitethroat_i2 report-paths``, SS
in func):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slack (ps)
     - lead on the path (ps)
     - slack without lead (ps)
   * - interval read data to registers
     - setup, SS
     - +37.6
     - 20.1
     - +17.5
   * - flow table inputs
     - setup, SS
     - +41.7
     - 18.6
     - +60.3
   * - counter inputs
     - setup, SS
     - +113.1
     - 20.3
     - +133.4
   * - interval inputs
     - setup, SS
     - +114.7
     - 22.8
     - +137.5
   * - FIFO read inputs
     - setup, SS
     - +136.5
     - 16.2
     - +152.7
   * - read data of every group to registers
     - hold, FF
     - +148.2 or more
     -
     -

The interval read data is again the only class that the lead helps, and it closes with 17.5 ps even without
it, because each bank now has one lane and the engine's read mux is half as wide. The requests of
``whitethroat`` (26 ps on the interval macros, 20 ps on the others) are kept. In run 013 the core clock's 34
macro pins lie 12.4 to 23.5 ps ahead of the register mean at SS, and the tap FIFOs' write pins 14.6 to 16.5 ps
ahead.

Speed grade whitethroat_1500 (release 1.4)
==========================================

The speed grade runs the core clock at 667 ps (1.5 GHz) with every other clock, budget and exception of
``whitethroat``. Its RTL is ``rtl/`` with one timing change (``speed/rtl.patch``), which make applies to a copy.
Its layout, run 023, keeps the die, rows and pins of the committed view ``outline/whitethroat.def``, as
``whitethroat`` does. The constraints take the core period from the level's design description
(``CORE_PERIOD_PS``), so the crossings into the core clock and the lockup latches are bounded by 667 ps at this
level.

Timing budget
-------------

At 667 ps every path inside the core clock loses 42 ps. Timed at the new period, run 014 left the interval
read data at -21.7 ps, -38.0 ps without lead, and put the event stall counter, the register read multiplexer,
the overflow slot and engine cycles 7 and 8 within 10 ps or below (``runs/016-speed-grade-classes.rst``). A
start-plus-length add moved into cycle 7 does not fit, since the compares behind ``base_end_s7`` keep only
+3.0 to +37.9 ps there. The budget of the interval read data is the flow's report without lead, so:

- The interval macros hold each range's end in place of its length (Range word), and the read keeps only the
  bank select, a compare of the low 31 bits for the end's top bit, and the bypass multiplexer.
- The interval macros keep their lead request of 26 ps. The tree builds a lead one level above the registers
  and overshoots it by up to 11 ps, so the flow gives a macro pin that leads its registers by more than 25 ps,
  as it reads both corners at once (about 28 ps at SS), a buffer ahead of its gate.
- The flow table's macros are asked for 8 ps of lead. Their inputs keep about +30 ps of setup without lead,
  and the 12 ps less lead on their hold at FF is not needed.
- Synthesis at the new period closes the other classes of run 016, all at +37 ps or more in run 018.

The worst class paths at SS in func, run 014 timed at 667 ps against the grade's layout of run 023 (path class
report, ``make report-paths``), with the slack without lead in brackets:

==========================  =================  =================
class                       run 014 at 667 ps  run 023
==========================  =================  =================
interval to cycle 7 bases   -21.7 (-38.0)      +34.5 (+4.2)
unit registers              -17.4 (-15.3)      +64.3 (+62.0)
unit ring_bridge            -9.5 (-14.6)       +95.6 (+93.8)
unit lookup                 -8.4 (+1.2)        +47.9 (+52.2)
engine cycle 7              +3.0 (+4.2)        +47.3 (+54.5)
engine cycle 8              +1.8 (+12.5)       +53.0 (+34.2)
table inputs                +3.9 (+19.4)       +43.8 (+48.2)
==========================  =================  =================

Without lead, the interval outputs of run 023 keep at least +4.2 ps, under the 10 ps margin: the read of
``u_engine_a.g_bank[0].g_lane[0]`` into ``base_end_s7[63]`` meets by +34.5 ps only with its macro's lead of
30.3 ps over that register. The path meets at sign-off, and its margin rests on the lead that the tree
builds.

Hold at FF is tightest on the ``evt_tready`` paths into the event register and on the tap FIFO macros'
write inputs. In run 023 the path class report, on the flow's extraction, gives +18.9 ps on ``evt_tready`` into
``evt_tdata[35]`` as the worst hold of the core clock, with no endpoint under 10 ps, and the event stall flop
holds by +35.3 ps. The hold report on the sign-off's extraction, one timing session a corner, gives +17.2 ps
as its worst in func (``u_lookup.desc_2[120]``) and +16.0 ps in shift, and the sign-off gives +17.4 ps in
func (a write address of ``u_tapa_fifo``) and +16.0 ps in shift (``runs/signoff-023.rst``). The flow's final
report, with both corners loaded in one session, reads the ``evt_tready`` path at +10.5 ps.

Clock trees
-----------

Every clock gate drives its registers or its macro pin directly: the gates are sized for a 37.5 ps edge at
their load and are the tree builder's leaves, and gate clusters wider than 45 um are split. The tree builder's
own leaf clusters are held within the same 45 um, so that no leaf joins clock gates in different macro
channels or drives a wide group of flops (``runs/023-speed-grade-tree.rst``). In run 023 the core clock's
1,068 gates hang at three levels of the tree. The register gates stand 1,014 at level 9 and 12 at level 10,
and the macro gates 41 at level 8 and 1 at level 9, for the lead asked of their pins. The plan's single level
is not reached, and the clock tree check fails that rule at every corner (``signoff/pending``).

The trees of run 023 at SS, from the clock tree check, with 380 ps allowed and skew built to 50 ps:

===========  =========  =======
clock        insertion  skew
===========  =========  =======
core_clk     369.8 ps   39.1 ps
tapa_clk     180.5 ps   19.1 ps
tapb_clk     184.0 ps   22.6 ps
===========  =========  =======

The insertion is within 380 ps at every corner (core clock 282.2 ps at TT and 235.7 ps at FF), and the clock
tree check of run 023 fails on the gate levels alone.

Layouts of release 1.5
======================

Release 1.5 lays out every level anew from ``rtl/``, which holds the event stall counter, the STATUS revision
and the mended ring bridge: ``whitethroat`` in run 020, ``whitethroat_i2`` in run 021 and the speed grade in
run 023. Each layout keeps the die, the rows and the pins of its released layout, read from a committed view,
and the frozen check of its sign-off holds the ports, pins, pin order and outline to that view:

- ``whitethroat`` and ``whitethroat_1500``: ``outline/whitethroat.def``, from run 014,
- ``whitethroat_i2``: ``outline/whitethroat_i2.def``, from run 013, which run 015 kept.

Placement, clock trees and routing are new. At every level the flow:

- places release 1.3's spare groups on a 50 um grid before the clock tree, 28 groups (308 cells) in
  ``whitethroat`` and the speed grade and 18 groups (198 cells) in ``whitethroat_i2`` (floorplan check of runs
  020 and 021, clock tree check of run 023), as the integration notes describe,
- gathers the stages of every synchronizer chain at its last stage after global placement (Synchronizer
  chains, below).

``whitethroat`` builds its trees with the speed grade's settings (Speed grade whitethroat_1500, Clock trees),
with the tree builder's skew bound at 35 ps and a buffer ahead of the gate of a macro pin that leads its
registers by more than 25 ps. ``whitethroat_i2`` keeps the tree settings of run 013, because in a trial the
grade's settings cost it 13.7 ps of setup at SS and 55 um2 of cells (``runs/020-release-1.5-layouts.rst``).
The trees at SS, from the clock tree check, which passes at every corner at both levels:

===========  ======================  =========================
clock        whitethroat, run 020    whitethroat_i2, run 021
===========  ======================  =========================
core_clk     341.2 ps, skew 35.7 ps  294.8 ps, skew 36.7 ps
tapa_clk     172.2 ps, skew 21.4 ps  189.2 ps, skew 21.1 ps
tapb_clk     191.1 ps, skew 18.1 ps  201.9 ps, skew 17.6 ps
===========  ======================  =========================

Timing of the new paths
-----------------------

The stall flop takes ``evt_tready`` from its port after the 320 ps input delay, and the counter's gate enable
comes from the ring bridge's state and the registers unit's flag. The path class report of each layout
(``make report-paths``, on the flow's extraction) gives, in the functional mode:

.. list-table::
   :header-rows: 1

   * - layout
     - path
     - SS setup / hold
     - FF setup / hold
   * - ``whitethroat``, run 020
     - ``evt_tready`` to ``u_event_queue.stall``
     - +83.7 / +92.1 ps
     - +202.6 / +53.6 ps
   * - ``whitethroat``, run 020
     - into the enables of ``u_registers.u_stall_gate`` and its copies
     - +191.5 / +141.9 ps
     - +401.3 / +66.9 ps
   * - ``whitethroat_i2``, run 021
     - ``evt_tready`` to ``u_event_queue.stall``
     - +58.3 / +132.4 ps
     - +196.5 / +68.9 ps
   * - ``whitethroat_i2``, run 021
     - into the enables of ``u_registers.u_stall_gate`` and its copies
     - +171.8 / +153.9 ps
     - +402.5 / +73.2 ps
   * - ``whitethroat_1500``, run 023
     - ``evt_tready`` to ``u_event_queue.stall``
     - +81.6 / +61.6 ps
     - +178.5 / +35.3 ps
   * - ``whitethroat_1500``, run 023
     - into the enables of ``u_registers.u_stall_gate`` and its copies
     - +184.7 / +143.3 ps
     - +381.6 / +68.3 ps

The shift mode holds ``evt_tready`` at 0, so the stall flop has no path there, and the gate enables keep their
functional hold figures. The tightest new path keeps +35.3 ps, well above the 10 ps margin.

Synchronizer chains
-------------------

Every chain of every level is gathered, and the chain report (``make sync-report``) fails a level where the
stages of a chain stand more than 20 um apart. Each level holds 40 chains in 16 synchronizers. The report gives
each chain's stage distances and its first stage's settling time, the setup slack at SS between its first and
second stage, and ``make sync-report-doc`` writes it into ``doc/sync_chains.rst``, ``doc/sync_chains_i2.rst``
and ``doc/sync_chains_1500.rst``.

.. list-table::
   :header-rows: 1

   * - layout
     - widest chain
     - smallest settling slack at SS
   * - ``whitethroat``, run 020
     - 2.3 um (``u_tapa_fifo.u_write_sync[3]``)
     - 277.4 ps (``u_tapa_reset_core``)
   * - ``whitethroat_i2``, run 021
     - 2.7 um (``u_tlc.u_core_reset``)
     - 385.3 ps (``u_tlc.u_tapb_reset_core``)
   * - ``whitethroat_1500``, run 023
     - 2.4 um (``u_tapb_reset_core``)
     - 250.7 ps (``u_tapa_reset_core``)

In each layout the smallest settling slack is that of a reset synchronizer into the core clock, whose first
stage samples the raw reset.

Open points
===========

- Not every set of 1,024 random flows fits the ways alone. An entry (way, index) that no flow hashes to is left
  with probability (127/128)^1024 = 0.000325, so 0.33 such entries are expected among the 1,024, and about 28% of
  flow sets have at least one. The overflow table takes up to eight flows that the ways cannot hold. We have not
  computed how often a set leaves more than eight flows without a way entry. The host reports any flow that it
  cannot place.
- The macro views are typical only, so every macro path figure and the macro power are estimates. The cell
  area, timing and power figures of the layout runs replace the planning estimates above.
