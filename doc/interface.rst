==========================
Whitethroat-TLC interfaces
==========================

The block has two descriptor inputs, one per tap, an event output, a byte-wide register ring and the scan ports.
This document gives what is seen at those ports, fully enough to verify from: the layouts, the handshakes, the
ring's requests and responses, the registers, the hash that the host needs to place flows, and the outcome
wherever two requests meet on one address or resource. The block's own behaviour (pipeline, engine update rule,
resets, timing) is in the specification.

Ports
=====

The top module is ``whitethroat #(parameter int INTERVALS = 4)``, with the ports in the order below. Every reset
is active low. The budget is the external delay allowed outside the block, against the clock's mean arrival at
the registers (minimum 0), and the time left inside after the setup uncertainty. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget outside / inside (ps)
   * - ``core_clk``
     - in
     - 1
     - clock root
     - south
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - synchronized
   * - ``tapa_clk``
     - in
     - 1
     - clock root
     - west
     -
   * - ``tapa_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - synchronized
   * - ``tapa_valid``
     - in
     - 1
     - ``tapa_clk``
     - west
     - 500 / 581
   * - ``tapa_ready``
     - out
     - 1
     - ``tapa_clk``
     - west
     - 500 / 581
   * - ``tapa_desc``
     - in
     - 192
     - ``tapa_clk``
     - west
     - 500 / 581
   * - ``tapb_clk``
     - in
     - 1
     - clock root
     - east
     -
   * - ``tapb_rst_n``
     - in
     - 1
     - asynchronous
     - east
     - synchronized
   * - ``tapb_valid``
     - in
     - 1
     - ``tapb_clk``
     - east
     - 500 / 581
   * - ``tapb_ready``
     - out
     - 1
     - ``tapb_clk``
     - east
     - 500 / 581
   * - ``tapb_desc``
     - in
     - 192
     - ``tapb_clk``
     - east
     - 500 / 581
   * - ``evt_tvalid``
     - out
     - 1
     - ``core_clk``
     - south
     - 355 / 329
   * - ``evt_tready``
     - in
     - 1
     - ``core_clk``
     - south
     - 320 / 364
   * - ``evt_tdata``
     - out
     - 128
     - ``core_clk``
     - south
     - 355 / 329
   * - ``ring_clk``
     - in
     - 1
     - clock root
     - north
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - synchronized
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - north
     - 1600 / 2280
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - north
     - 1600 / 2280
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - north
     - 1600 / 2280
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - north
     - 1600 / 2280
   * - ``scan_clk``
     - in
     - 1
     - clock root
     - north
     -
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - case analysis
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - north
     - case analysis
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``, shift only
     - north
     - 4000 / 5880
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``, shift only
     - north
     - 4000 / 5880

The resets are asynchronous to every clock and reach the logic through synchronizers, so their only constraint
is a maximum delay of the destination clock's period. ``scan_mode`` is 0 in ``func`` and 1 in ``shift``, and
``scan_en`` is 0 in ``func``. ``scan_out`` is 0 whenever ``scan_mode`` is 0.

Tap descriptor
==============

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 191:160
     - source address
   * - 159:128
     - destination address
   * - 127:112
     - source port
   * - 111:96
     - destination port
   * - 95:88
     - protocol
   * - 87:56
     - sequence number
   * - 55:40
     - length (payload bytes)
   * - 39:32
     - TCP flags
   * - 31:0
     - timestamp

The five-tuple T is ``desc[191:88]``, 104 bits, with T[103] = ``desc[191]``. The block does not interpret the
flags or the timestamp and copies them into the event. A length of 0 marks a control segment.

Tap link
--------

- A descriptor is transferred at a rising edge of ``tapX_clk`` at which ``tapX_valid`` and ``tapX_ready`` are
  both high. A transfer is accepted only on an edge at which ``tapX_ready`` was high.
- ``tapX_ready`` comes from a register and does not depend on ``tapX_valid`` in the same cycle.
- ``tapX_ready`` is low when the FIFO may be full. The tap side counts entries against a synchronized copy of the
  read pointer, so ready can stay low for a few tap cycles after space opens.
- The block places no rule on ``tapX_valid`` and ``tapX_desc`` while ready is low. A descriptor offered then is
  not taken, and the source may hold, change or withdraw it.
- Every accepted descriptor produces exactly one event, unless a reset drops it (below).

While the FIFO is in reset, ready is low:

- ``tapX_ready`` falls at most 4 ``tapX_clk`` edges after ``tapX_rst_n`` or ``core_rst_n`` falls.
- Descriptors still in the FIFO when the core side sees the reset are dropped, and so is one accepted on the
  edge at which ready falls. A descriptor accepted in the last few cycles before the reset may be read by the
  core first or be dropped, depending on the synchronizers. Either way it produces at most one event.
- Ready rises at most 4 ``tapX_clk`` edges after the later of the two resets rises. A descriptor offered in the
  first cycle after the reset waits for ready like any other and is then taken normally.
- After ``core_rst_n`` the FIFO fills while the init sequencer runs (256 core cycles), so up to 64 descriptors
  are taken before ready falls for a full FIFO. They are processed in order once the init ends.

Events
======

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - timestamp
   * - 63:32
     - sequence number
   * - 79:64
     - length
   * - 87:80
     - TCP flags
   * - 97:88
     - slot (0 on a miss)
   * - 98
     - tap (0 A, 1 B)
   * - 99
     - hit
   * - 101:100
     - class (0 new, 1 retransmitted, 2 out of order, 3 control, 0 on a miss)
   * - 104:102
     - holes lost in this update (tap A all of them, tap B those upstream)
   * - 107:105
     - holes lost between the taps (tap B, 0 for tap A)
   * - 127:108
     - 0

The timestamp, sequence number, length and flags are copied from the descriptor on a hit and on a miss. The
class and the hole counts follow the engine update rule in the specification.

Event stream
------------

``evt_tvalid``, ``evt_tready`` and ``evt_tdata`` follow AXI4-Stream without TLAST, TKEEP or TID. Each transfer
is one event.

- An event is transferred at a rising edge of ``core_clk`` at which ``evt_tvalid`` and ``evt_tready`` are both
  high.
- Once ``evt_tvalid`` is high, it stays high and ``evt_tdata`` stays unchanged until the transfer. The one
  exception is ``core_rst_n``, which drops the pending event and clears ``evt_tvalid`` at most 5 core edges
  after it falls.
- ``evt_tvalid`` and ``evt_tdata`` come from registers and do not depend on ``evt_tready`` in the same cycle.
- ``evt_tready`` may stay low for any time. The event queue fills, issue stops, the FIFOs fill and the tap links
  drop ready. No event is lost or reordered.
- Events leave in issue order. Within one tap that is the order of its descriptors. Between the taps it follows
  the FIFOs' arrival in asynchronous clocks, so the relative order of tap A's and tap B's events is free.
- With ``evt_tready`` high, an event leaves 13 core cycles after its descriptor's FIFO read.

The FIFO read is not seen at the ports. When the init sequencer has finished, nothing else is in flight (no
other descriptor, ring request or reset) and ``evt_tready`` is high, it is placed from the transfer as follows:

- The Gray copy of the write pointer changes at the first ``tapX_clk`` edge after the transfer edge.
- The first core edge after that change samples it. A core edge at the same instant still samples the old value.
- The read falls on the third core edge after the sampling edge, or on the fourth when the third is the other
  tap's issue slot, because the taps issue on alternate core cycles.

The event therefore leaves 16 or 17 core edges after the sampling edge, and a testbench can check the 13 cycles
from the ports alone.

Register ring
=============

The ring runs on ``ring_clk``. Bytes are sampled and driven at its rising edge.

- A request is the run of consecutive cycles in which ``ring_in_frame`` is high, with one byte of
  ``ring_in_data`` per cycle. It begins in the first cycle with the flag high after a cycle with the flag low,
  and ends when the flag falls. Two requests are therefore separated by at least one cycle with the flag low.
- Byte 0 is the opcode. A request shorter than its opcode needs is dropped without a response. Bytes beyond the
  needed length are ignored.
- A response is sent on ``ring_out_data`` with ``ring_out_frame`` high on each of its bytes, in consecutive
  cycles. ``ring_out_data`` has no meaning while the flag is low.
- One request is outstanding at a time, from the cycle in which its flag falls until the last byte of its
  response has been sent. A request that begins while another is outstanding is dropped without a response. The
  next request may begin in the cycle of the last response byte, so that its first byte is sampled at the same
  edge as that byte.
- Once the init sequencer has finished, the response begins within 16 ring cycles of the request's last byte.
  Requests that use the pipe (WRITE_ENTRY, LOAD_FLOW, READ_COUNTERS, WRITE_OVERFLOW, LOAD_OVERFLOW) wait for the
  init to end and are answered within 16 ring cycles of its end (STATUS bit 0 rising, at most 260 core cycles
  after ``core_rst_n`` rises). READ_REG does not.

Requests and responses
----------------------

Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - opcode
     - request (bytes after the opcode)
     - response
   * - 0x01 WRITE_ENTRY
     - 10 bytes, the entry field below
     - 0x81
   * - 0x02 LOAD_FLOW
     - 10 bytes, the entry field below
     - 0x82
   * - 0x03 READ_COUNTERS
     - 2 bytes: {tap, 5'b0, slot[9:8]}, slot[7:0]
     - 0x83, then 8 bytes of the counter half
   * - 0x04 READ_REG
     - 1 byte: register address
     - 0x84, then 4 bytes of data
   * - 0x11 WRITE_OVERFLOW
     - 10 bytes, the entry field below
     - 0x91
   * - 0x12 LOAD_OVERFLOW
     - 10 bytes, the entry field below
     - 0x92
   * - any other
     - none
     - 0xFF

The entry field is 80 bits, {way[2:0], index[6:0], valid, slot[9:0], tag[52:0], 6'b0}, sent most significant
bit first:

.. list-table::
   :header-rows: 1

   * - request byte
     - bits
   * - 1
     - way[2:0], index[6:2]
   * - 2
     - index[1:0], valid, slot[9:5]
   * - 3
     - slot[4:0], tag[52:50]
   * - 4 to 9
     - tag[49:42], tag[41:34], tag[33:26], tag[25:18], tag[17:10], tag[9:2]
   * - 10
     - tag[1:0], six bits that are ignored (send 0)

WRITE_OVERFLOW and LOAD_OVERFLOW use the same entry field with two fields read differently: way[2:0] is the
overflow entry (0 to 7), and index[6:0] is the flow's index for way 0 (C[6:0] in the hash below), which is part
of the overflow entry's key.

The READ_COUNTERS response carries the named tap's counter half of the slot, bits 63:56 first:

.. list-table::
   :header-rows: 1

   * - response bytes
     - tap A
     - tap B
   * - 1, 2
     - lost
     - lost upstream
   * - 3, 4
     - out of order
     - lost between the taps
   * - 5, 6
     - retransmitted
     - retransmitted
   * - 7, 8
     - segments
     - segments

What each request does:

- WRITE_ENTRY writes the entry (valid, slot, tag) at the index of the way. Nothing else changes.
- LOAD_FLOW writes the entry in the same way, then empties both taps' lists of the slot, zeroes both counter
  halves and sets the mark to none.
- READ_COUNTERS returns the counter half and clears it.
- READ_REG returns the register and clears it where the table below says so.
- WRITE_OVERFLOW writes the overflow entry (valid, index, slot, tag). Nothing else changes.
- LOAD_OVERFLOW writes the overflow entry in the same way, then empties both taps' lists of the slot, zeroes
  both counter halves and sets the mark to none.

A flow-table request never changes an overflow entry, and an overflow request never changes a way. The response
is sent after the request has taken effect: for WRITE_ENTRY, LOAD_FLOW, WRITE_OVERFLOW and LOAD_OVERFLOW, once
the table write and any clears have issued.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - content
   * - 0x00
     - ID
     - 0x57544C43
   * - 0x01
     - STATUS
     - bit 0 init done, bits 7:4 INTERVALS, bits 11:8 revision, other bits 0
   * - 0x02
     - MISS_A
     - tap A's flow-table misses, 32 bits, saturating, cleared on read
   * - 0x03
     - MISS_B
     - tap B's flow-table misses, the same
   * - 0x04
     - EVENT_STALLS
     - core cycles with ``evt_tvalid`` high and ``evt_tready`` low, 32 bits, saturating, cleared on read
       (release 1.3, revision 1)
   * - 0x20 + 4n
     - OVERFLOW_CONTROL n
     - overflow entry n (0 to 7): bit 31 valid, bits 25:16 slot, bits 6:0 index, other bits 0
   * - 0x21 + 4n
     - OVERFLOW_TAG_HIGH n
     - bits 20:0 tag[52:32] of entry n, other bits 0
   * - 0x22 + 4n
     - OVERFLOW_TAG_LOW n
     - tag[31:0] of entry n
   * - other
     -
     - 0

The overflow registers are not cleared by a read. An entry with valid = 0 reads as 0 in all three, whatever was
written with it. Every overflow entry is invalid after ``core_rst_n``.

The revision is 1 from release 1.3 and 0 in releases 1.0 to 1.2, which read 0 at address 0x04. Software reads
the revision before it relies on EVENT_STALLS. Both parts, ``whitethroat`` and ``whitethroat_i2``, have the
same registers and revision.

Event stall count
-----------------

A stall is a core cycle in which ``evt_tvalid`` is high and ``evt_tready`` low at the ports. The core executes
a READ_REG in one core cycle, and a read of EVENT_STALLS executed in cycle c returns the stalls of the cycles up
to c - 2 since the previous clear and clears the count. The count therefore trails the ports by exactly two
core cycles, and the stall of cycle c - 1 is the first count after the clear. The count stops at 0xFFFF_FFFF
(about 3 s of continuous stall) until it is read, and ``core_rst_n`` clears it. ``evt_tvalid`` is low from at
most 5 core edges after ``core_rst_n`` falls until the first event after the init, so no stall is counted
while the core is in reset.

Let N(t) be the number of stalls in the core cycles before cycle t, counted from the release of ``core_rst_n``.
A read executed in cycle c returns N(c - 1) - N(c' - 1), limited to 0xFFFF_FFFF, where c' is the cycle of the
previous read of EVENT_STALLS since the reset (N(c' - 1) is 0 for the first read). Without saturation the
reads count every stall once, and their sum since the reset is N(c - 1) of the last read.

Cycle c is not seen at the ports. It falls after the ring edge that samples the request's last byte and at
least one core cycle before the ring edge that drives the first byte of its response. The sum of the reads
therefore lies between the stalls before the request's last byte and those before the first response byte less
two core cycles. A testbench can check it exactly by keeping stalls out of that window (for example with
``evt_tready`` held high), and otherwise within those bounds.

Hash
====

The host needs the hash to place flows. Let T be the five-tuple (104 bits). C is the CRC-64 of T with the
polynomial 0x42F0E1EBA9EA3693, initial value 0, no reflection and no final XOR, with T fed most significant bit
first:

.. code-block:: text

   c = 0
   for i = 103 downto 0:
       feedback = c[63] xor T[i]
       c = (c << 1) mod 2^64
       if feedback: c = c xor 0x42F0E1EBA9EA3693

This is CRC-64/ECMA-182 over the 13 bytes of T, most significant byte first. Its check value over the ASCII
string "123456789" is 0x6C40DF5F0B497347. From C and T:

- the index of way w (0 to 7) is C[7w+6 : 7w], 7 bits,
- the tag is T[52:0] xor {2'b00, T[103:53]}, 53 bits.

For the five-tuple 10.0.0.1 to 10.0.0.2, port 1234 to 80, protocol 6, T = 0x0A000001_0A000002_04D2_0050_06
and C = 0xF4F643C9F330498B:

.. list-table::
   :header-rows: 1

   * - way
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - index
     - 0x0B
     - 0x13
     - 0x41
     - 0x19
     - 0x1F
     - 0x79
     - 0x10
     - 0x7B

The tag is 0x005204D2080006. Loading this flow into way 0 with slot 5 takes the request
``02 02 E0 28 14 81 34 82 00 01 80``.

Placing flows
=============

The flow table has 8 ways of 128 entries, and a flow can stand only in way w at its index for that way. The host
keeps a copy of the table and chooses every placement:

- Every flow gets its own slot (0 to 1,023). A move keeps the slot, and with it the flow's state.
- A new flow goes into a free entry at one of its eight indices by LOAD_FLOW, which also clears its slot's state.
- When all eight are taken, the host moves flows by cuckoo steps to free one. It finds a path of moves first and
  carries it out from its far end, so that every flow stays in the table throughout. Each move is a
  WRITE_ENTRY of the flow's entry into its free target, then a WRITE_ENTRY with valid = 0 at its old place. The
  invalidating write may be left out where the next write of the path overwrites that place, since the flow then
  only hits two ways for the moment between the two writes, which is specified below. The new flow is then loaded
  into the freed entry by LOAD_FLOW.
- A flow is removed by a WRITE_ENTRY with valid = 0. Its slot may be given to a new flow only after that, since
  the old flow's descriptors would otherwise update the new flow's state.
- Two flows with the same tag and the same index in some way cannot be told apart. The host must not load both.
- After ``core_rst_n`` every entry is invalid and every flow must be loaded again.

About 28% of random sets of 1,024 flows leave at least one way entry that no flow hashes to, so at most 1,023 of
them fit in the ways. The eight overflow entries hold any flow, whatever its indices:

- When no path of cuckoo moves frees one of a new flow's eight entries, the host loads the flow into a free
  overflow entry by LOAD_OVERFLOW. That places the 1,024th flow of such a set.
- A free overflow entry can also serve as the free end of a move. The host writes a flow into it by
  WRITE_OVERFLOW, then invalidates the flow's way entry by WRITE_ENTRY, and the freed way entry takes the next
  flow. The flow is moved back into a way in the same order, the new entry first and the old one invalidated
  after it.
- A flow in the overflow table is removed by a WRITE_OVERFLOW with valid = 0, with the same slot rule as above.
- The host keeps a flow in one place outside a move, and never in two overflow entries.

Only a set that leaves more than eight flows without a way entry cannot be placed. The host reports the flows
that it could not place.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A lookup against a flow load (WRITE_ENTRY or LOAD_FLOW) in the same set
     - Ordered by issue slot. The ring op issues in a pair of cycles p (tap A) and p + 1 (tap B). Descriptors
       issued before p see the old entry, those issued after p + 1 the new one. After LOAD_FLOW, a descriptor
       issued before the pair updates the slot before the clear, and one issued after it starts from the
       cleared state.
   * - A lookup that hits two ways during a cuckoo move
     - The lowest hitting way is taken. Both entries carry the same slot, so the result is the same.
   * - A lookup that hits a way and an overflow entry, or two overflow entries
     - A way beats every overflow entry, and among overflow entries the lowest number wins. During a move both
       carry the same slot, so the result is the same.
   * - A lookup against WRITE_OVERFLOW or LOAD_OVERFLOW
     - Ordered by issue slot, as for a flow load. Descriptors issued before p see the old overflow entry, those
       issued after p + 1 the new one, and LOAD_OVERFLOW orders its clears as LOAD_FLOW does.
   * - A register read of an overflow entry against its write
     - The read returns the entry as it stood when the core executed the read, before or after the write. The
       host sends one request at a time, so a read sent after the write's response sees the new entry.
   * - A counter read against an update of the same slot or counter word
     - Ordered by issue slot through the bypass. READ_COUNTERS returns the counts of every descriptor of its tap
       issued before its slot, and descriptors issued after it count from zero. The other half of the word is
       not changed.
   * - The high-water write against its read
     - Never on the same edge (tap A writes on even edges, tap B reads on odd ones). Tap B reads the mark as
       written by tap A's ops issued 7 or more cycles before its own.
   * - Descriptors of one flow on one tap, two or four cycles apart
     - The bypass forwards the newer result. Every result equals the serial order.
   * - Descriptors of the two flows of one counter word (slots 2m and 2m + 1) on one tap, two or four cycles
       apart
     - The bypass forwards the whole word. Both flows' counts equal the serial order.
   * - Descriptors of one flow on both taps
     - Separate lists and counters. The only link is the mark, as above.
   * - Two ring requests
     - One is outstanding at a time. A request that begins while one is outstanding is dropped, with no
       response and no effect.
   * - A ring op against descriptors of the other tap
     - The pair takes one issue slot of each tap. READ_COUNTERS leaves the other tap's slot empty and shares no
       state with it, so the order is free. WRITE_ENTRY and LOAD_FLOW reach both taps' lookups, as in the first
       row.
   * - A register read against a miss on the same edge
     - The read returns the count without that miss, which is kept for the next read. No miss is lost.
   * - A read of EVENT_STALLS executed in core cycle c against a stall in cycle c - 2, c - 1 or c
     - A stall in cycle c - 2 is in the value returned. A stall in cycle c - 1 is registered in cycle c, the
       cycle of the clear, and is the first count after it. A stall in cycle c counts after it too. No stall is
       lost or counted twice.
   * - A read of EVENT_STALLS at 0xFFFF_FFFF
     - It returns 0xFFFF_FFFF, and the count restarts at 0, or at 1 when cycle c - 1 was a stall. Stalls while
       the count stood at 0xFFFF_FFFF are not counted.
   * - EVENT_STALLS against ``core_rst_n``
     - The count is 0 after the reset, whatever reads and stalls came before it.
   * - A descriptor offered in the first cycle after ``tapX_rst_n`` or ``core_rst_n``
     - It waits until ``tapX_ready`` rises (at most 4 tap edges after the later reset rises) and is then taken.
       After ``core_rst_n`` it is processed when the init sequencer has finished.
   * - A ring request that begins in the first cycle after ``ring_rst_n`` or ``core_rst_n``
     - The ring side is out of reset at most 3 ring edges after the reset rises, and then waits for the flag to
       be low before it takes a request. A request already under way is therefore dropped with no response, and
       the host sends it again.
   * - A ring request under way or outstanding when ``ring_rst_n`` or ``core_rst_n`` falls
     - No response. After ``ring_rst_n`` alone, an op that the core has already captured still takes effect
       (a READ_COUNTERS still clears its counts, and so does a READ_REG of MISS_A, MISS_B or EVENT_STALLS).
       A request whose last byte was sampled at least 3 ring cycles before ``ring_rst_n`` falls has been
       captured. For a later one, the op may or may not take effect. A request sent after ``ring_rst_n`` rises
       is taken once the captured op has completed, which can be just after the init ends. After
       ``core_rst_n`` the init sequencer clears everything.
   * - A pipe request while the init sequencer runs
     - It waits and issues after the init, so the init never overwrites it.
