Model checking
==============

The per-flow range protocol and the engine pipeline are checked with two
small Murphi models in ``model/``, run by the explicit-state model checker
Rumur. Each model is generated from one source with a few constants set,
compiled with ``gcc -O2 -mcx16`` and run on 4 threads with a limit of
300 s. Fields that carry no meaning in a state (empty ranges, idle
pipeline registers, ghost values outside a hole) are undefined, so that
they do not multiply the states.

.. code-block:: sh

   make -C model            # both models and the mark proposal, must pass
   make -C model selftest   # each expected counterexample, must be found

The build folder is ``/var/cache/whitethroat/model`` (``BUILD=`` moves
it). Every run leaves its generated model, verifier and log there. A run
that times out, does not compile or ends without "No error found" fails.

Results
-------

The figures are from one run of ``make -C model all selftest THREADS=2``
at commit eeeedc4, with Rumur 2025.02.02 from its Debian package on the
15-core build machine, which was running layout jobs at the same time.
All three models passed, and every one of the ten expected counterexamples
of ``selftest`` (below) was found. CI does not run the models.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
     - states
     - time
   * - ranges
     - as listed below
     - pass
     - 60,681
     - 42 s
   * - ranges-mark
     - mark of a true end of 0 written as SEQ-1
     - pass
     - 59,637
     - 43 s
   * - pipeline
     - as listed below, deadlock check on
     - pass
     - 812,520
     - 16 s

Per-flow range model
--------------------

``model/ranges.m`` holds one flow, tap A's and tap B's range lists and tap
A's mark. Each step is one segment at one tap, processed by the engine
update rule in one atomic step.

Sizes
~~~~~

The serial space is scaled down with its ratios kept.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - sequence space
     - 2^32
     - 20 units
   * - serial half
     - 2^31
     - 10
   * - window
     - 2^30
     - 5
   * - ranges per list
     - 2 to 6
     - 2
   * - sent data
     - unbounded
     - 7 units, segments of 1 to 3 units
   * - initial sequence number
     - any
     - 0, 18 and 16

A window of five units is the smallest in which a full list of two ranges
retires its lowest hole before the window trims it. The data must be
longer than the window for the trim to drop a range. The rule is the same
at every offset except for the mark of a true end of 0, so the flow starts
at 0 and at two offsets where its data crosses 0.

Sources of traffic
~~~~~~~~~~~~~~~~~~

Any segment of the sent data can reach tap A at any time. Loss upstream,
reordering and retransmission are therefore all choices of the checker. A
segment reaches tap B only once tap A has seen every unit of it, and loss
between the taps is a segment that never reaches tap B. A further rule
offers each tap a segment that ends exactly at the edge of reach (below).

Checks
~~~~~~

* Each list is sorted, disjoint, non-adjacent and within the window below
  its top end. Empty ranges have length 0, sit above the others and carry
  no start or flag.
* Every unit that a tap has seen inside its window is covered by a range,
  and every covered unit was seen or counted as lost.
* Every counted hole was missing at that tap when it was counted, and no
  unit is counted twice at one tap.
* The mark is the end of tap A's lowest range, 0 for an empty list.
* Split exactness at tap B, as stated under Findings.
* Exactly half the space apart, each value counts as behind the other,
  and a segment at the edge of reach is retransmitted and leaves the list
  unchanged.

Left out
~~~~~~~~

* The delay of the mark. Tap B reads the mark as left by tap A's latest
  update, while the pipeline gives it the mark of tap A's ops issued at
  least six cycles earlier. The mark only sets a flag, so the delay cannot
  break a list. By reasoning it can add inexact splits of the kind listed
  below, because an older mark can stand for a list of tap A that did not
  yet hold the lower units.
* Clear operations, zero-length segments, the segment, retransmission and
  out-of-order counts and their saturation. Clears are in the pipeline
  model.
* Segments that end WIN or more above the top of the receiving list (see
  finding 4).
* A segment at tap B need only consist of units that tap A has seen, so
  tap B may see duplicates or other segment boundaries than tap A. This
  allows more than the network does, and no counterexample relies on it.

Pipeline model
--------------

``model/pipeline.m`` holds one engine from cycle 5 to cycle 12, the list
memory, the counter memory and the mark ports. One step is one core cycle.
An op enters cycle 5 from a free choice (none, descriptor, clear or
counter read, on any slot) on every other cycle. Cycles 0 to 4 are left
out because nothing there touches engine state.

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - step in the model
   * - E6
     - list and counter read, address from cycle 5
   * - c7
     - list bypass from cycles 9 and 11 (newest wins, by slot), list check,
       counter compare by word
   * - c8
     - list result, counter word of the op now in cycle 10 if it matched
   * - c9
     - counter check and update
   * - E11
     - list and counter write from cycle 10
   * - E12
     - tap A's mark write from cycle 11

Three slots share two counter words (slots 0 and 1 share word 0). The list
of a slot is abstracted to the number of descriptors since its clear, and
each counter half to the number since its clear or read, both modulo 2.
That shows a lost or repeated update. Modulo 4 ran past 300 s and was cut
back to 2.

Every op records at issue the list and counter word that it must see,
which is the result of every earlier op applied in issue order. The model
checks that each op sees exactly that list at c7 and that word at c9, that
a counter read returns its half, that memory matches once the pipe is
empty, that the single-port memories are never read and written on one
edge, that tap A's mark write never meets a tap B read (tap B reads at E6
of its own ops, the edges that end even cycles), and that no state
deadlocks. There are no stalls, so none are modelled.

Left out: the hash and flow-table stages, misses, tap B's engine (the same
with the other parity), the event queue and its credits, the init
sequencer (memories start at zero), saturation and real list contents.

Decisions
---------

* The counter word of the op two cycles ahead is not ready at c7, because
  its counter update runs in its cycle 9. The compare is made at c7 and
  that word is taken at c8 from cycle 10. The word of the op four cycles
  ahead is taken at c7 from cycle 11.
* In the range model the hole ghosts live per unit, so that a split hole
  keeps its record and needs no identity of its own.
* Tap A's reach (below) is a limit on traffic in the model.
* Each constant that selects a rule names the rule that the model
  recommends, with the alternative run in ``selftest``.

Findings
--------

1. **The window trim counts a hole twice** (fault, ``ranges-trim-open``).
   Tap A sees units [0,1), [3,4) and [5,6). The window moves to 1, so
   [0,1) is dropped and the hole [1,3) counted. A late segment [0,2) is
   clamped to [1,2) and inserted below [3,4), which opens the hole [2,3).
   The list is now full, so [2,3) is retired and unit 2 is counted a
   second time. The model's rule: after the trim drops a range, the lowest
   remaining range starts at the window's low end, so the counted hole
   stays covered as a retired one does. The ``ranges`` run uses this rule.
2. **At exactly 2^31 the two comparisons disagree** (fault,
   ``ranges-half-le``). With x <= y written as "y ahead of or equal to x",
   x <= y is false for both orders at exactly half the space, while x < y
   is true for both. A segment whose end lies exactly 2^31 above the
   window's low end (2^30 above the top) is then not behind the window and
   is taken as new. The trim then counts every hole of the list. Where the
   lowest range starts exactly at the low end, as after any clamp, the
   search for the insertion point puts the segment below the list, and the
   retirement builds a range wider than the window (an earlier version of
   the same run, which checked the list order first, ended on "range wider
   than the window" after tap A saw [1,2) and [4,6)). The model's rule:
   x <= y is x < y or x = y, so at exactly half x counts as behind y for
   both comparisons.
3. **The split is exact only under a condition.** A hole that tap B counts,
   none of whose units tap A has seen by then, is counted as lost upstream
   when, at the time tap B opened the hole, every unit of it was

   * not yet counted by tap A (by retirement or by the window trim),
   * not below tap A's lowest range (tap A's list was empty or started at
     or below the unit), and
   * not decided by the mark of 1 that stands for a true end of 0.

   The ``ranges`` run proves this over its state space. Each clause is
   needed, as the counterexamples show:

   * ``ranges-split-counted``: tap A sees [0,1), [2,3) and [3,6), trims
     [0,1) and counts unit 1. Tap B sees [0,1) and [2,3), so its hole [1,2)
     lies below tap A's mark and is flagged between the taps. This is the
     case the rule already names, tap A retiring the hole first.
   * ``ranges-split-below``: tap A sees [3,6) and then [0,1), which is
     below its window and changes nothing. Tap B sees [0,1) and [3,4), and
     its hole [1,3) lies below tap A's mark although tap A never listed
     it.
   * ``ranges-split-zero`` (flow from 18): tap A's lowest range ends at 0,
     so its mark is 1. Tap B opens the hole [0,1), which tap A has not
     seen, and flags it between the taps. Writing the mark of a true end of
     0 as 0xFFFFFFFF (SEQ-1 in the model) claims one byte less, and the
     ``ranges-mark`` run shows the split exact without the third clause.

   In the other direction a hole is flagged between the taps only when
   tap A had seen every unit of it and had no open hole below its upper
   end when tap B opened it. That follows from the rule and was not model
   checked as such. ``ranges-split-between`` shows the common inexact
   case: tap A sees [0,3) and [4,5), tap B sees [0,1) and [4,5), so tap B's
   hole [1,4) holds tap A's own hole [3,4) and is flagged upstream. Tap B
   then sees [2,3), the hole splits with the flag kept, and [1,2), which
   tap A saw, is retired as upstream.
4. **Reach.** A segment that ends 2^30 or more above the top of a list lies
   half the space or more above the window's low end, so it counts as
   behind the window and is retransmitted. The largest TCP window keeps
   real traffic inside this. The model offers segments only within reach,
   and tests the edge itself.
5. **Pipeline.** With the rules above, every op sees exactly the result of
   all earlier ops of its slot and counter word. Each of the following
   variants breaks that, which shows that both bypass stages, the word
   compare, the clear as a bypass source and the mark write edge are each
   needed:

   * ``pipeline-one-stage``: a descriptor on slot 0, then one on slot 0
     four cycles later, reads the list before the first writes it.
   * ``pipeline-slot-counter``: descriptors on slots 0 and 1 two cycles
     apart share counter word 0, and the second writes back the word
     without the first's increment.
   * ``pipeline-clear-no-bypass``: descriptor, clear and descriptor on
     slot 0, two cycles apart. The last starts from the old list.
   * ``pipeline-mark-edge-11``: with tap A's mark written at E11, a
     descriptor's write meets tap B's read on the same edge.

Testbench cases
---------------

Each counterexample above is one bench case. Sequence numbers scale by
2^32 / 20 from the model.

.. list-table::
   :header-rows: 1

   * - case
     - expected
   * - A hole counted by the window trim, then a late segment inside it and
       two more holes to fill the list
     - the hole is counted once
   * - A segment ending exactly 2^30 above the top of a list whose lowest
       range starts exactly 2^30 below the top
     - retransmitted, list unchanged
   * - A hole lost upstream that tap A retires before tap B opens it
     - counted between the taps at tap B (inexact by rule)
   * - A segment reaching tap A below its window, then in order at tap B
       with a hole above it
     - counted between the taps at tap B (inexact by rule)
   * - One byte lost upstream at sequence 0, tap A's lowest range ending at 0
     - counted between the taps, or upstream once the mark is written as
       0xFFFFFFFF
   * - Tap B's hole holding a hole of tap A's and bytes that tap A saw,
       split later
     - all parts counted upstream (inexact by rule)
   * - Same slot four cycles apart, nothing on that tap in between
     - the second descriptor sees the first's result
   * - Two slots of one counter word alternating every two cycles
     - both counts exact, a counter read returns its own half
   * - Descriptor, clear and descriptor on one slot, two cycles apart
     - the last starts from an empty list and zero counts
   * - Both taps at full rate on slots that share a mark word
     - the mark store never sees a read and a write on one edge
