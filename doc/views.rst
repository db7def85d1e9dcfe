Hand-off views
==============

The chip takes the block as a hard macro. ``make views BUILD=DIR`` builds its views from the final database in
``DIR/flow`` into ``DIR/views/`` and then reads each of them back. The views are build products and are never
committed. ``make views-check`` repeats the read-back alone, and ``make views-selftest`` runs it on damaged
copies of the views, each of which must fail. The logs of every step and the block's own port reports go to
``DIR/views_work/``. The commands and tools behind these targets are described in
``tools/README.rst``.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``whitethroat.gds``
     - The flow's merged GDS: the standard cells' layout, the block's wiring and power grid, and the 38 macro
       instances. The four macro types (``fakeram_256x128``, ``fakeram7_128x64``, ``fakeregfile_128x64``,
       ``fakeregfile_64x64``) are empty cells, because the PDK has only their abstracts. The chip's merge must
       supply their layout.
   * - ``whitethroat.lef``
     - Abstract of class BLOCK, 363.96 x 184.14 um. It holds the 579 signal pins on M4 and M5 at the die edge,
       VDD and VSS as 67 stripes on M9, and an obstruction over the whole die on M1 to M8. M9 has no obstruction,
       because it holds only the supply pins.
   * - ``whitethroat_ss.lib``, ``whitethroat_tt.lib``, ``whitethroat_ff.lib``
     - Timing model of the functional mode at SS, TT and FF, one cell ``whitethroat`` in the libraries
       ``whitethroat_ss``, ``whitethroat_tt`` and ``whitethroat_ff``.
   * - ``whitethroat.v``
     - The flow's final netlist, without taps, fill, decap or supply ports.
   * - ``whitethroat_ss.spef``, ``whitethroat_tt.spef``, ``whitethroat_ff.spef``
     - The final extraction. ASAP7 has one set of extraction rules, so the three files are the same extraction.
   * - ``whitethroat_func.sdc``, ``whitethroat_shift.sdc``
     - The constraints of each mode as one file. Every object is resolved to its name, and the file sources
       nothing.

How they are written
--------------------

- Each timing view is written in a session of its own, with only that corner's cell libraries loaded. With
  several corners loaded, the fast view would take the slow corner's clock-to-output and hide hold misses at
  the parent.
- The timing views are written from the functional constraints without their ``set_driving_cell`` lines,
  because the model would otherwise count the input driver, the clock port's included, into every arc. The
  port delays take no part in the model.
- The standalone SDCs are written from the project's constraints, read as after the clock tree with all three
  corners and their extraction loaded. Each port delay therefore names, as its reference pin, the register
  nearest the mean clock arrival at every corner. The driving cells and loads of the block's constraints are
  kept.
- The LEF writer checks that every M9 strap of the block lies inside a supply pin before it leaves M9 without
  an obstruction. Signal routing ends at M7.

Using the timing views
----------------------

- The clock-to-output arcs are nominal, and the parent's own 5% cell derate applies to them as to any cell.
  The setup and hold arcs already carry the block's derates (5% on cells and nets, 10% on the macros). In a
  trial read-back of the development layout without the parent's derate, the clock-to-output figures at SS
  were 15 to 25 ps optimistic on both sides.
- The arcs exclude clock uncertainty, which the parent adds.
- The views carry the block's insertion delay as clock tree paths, so the parent must be timed with propagated
  clocks. With ideal clocks the block's outputs arrive earlier by that delay (about 188 ps on ``tapa_clk`` at
  SS).
- The inputs are characterized from a zero slew. The parent's own drivers replace the block's BUFx4
  assumption.
- The resets are bounded inside the block by ``set_max_delay`` to their synchronizers. The model leaves out
  exceptions given with ``-to``, so the reset ports carry plain setup arcs to their clocks, which are tighter
  than the block's bound.
- The scan ports have no arcs, because the functional mode holds them by case analysis. Scan shift is timed at
  the parent on the netlist with ``whitethroat_shift.sdc``.

Read-back
---------

Every step runs, and the check fails (non-zero exit) on a missing view, a failed read or a figure out of
tolerance.

- GDS: the only top cell is ``whitethroat``, its outline equals the LEF size, only the four macro types are
  empty, and the GDS places as many instances of each macro as the netlist.
- LEF and netlist: a session reads the technology, the cells' and the macros' LEF and the block's abstract,
  then links the netlist on them. Every port must be a pin of the same direction, the only other pins are VDD
  (power) and VSS (ground) on M9, the signal pins lie on M1 to M7, and M1 to M7 are obstructed.
- SDC and extraction: the file must contain no ``source`` line and no path of the build machine. It is read on
  the netlist with the cells of all three corners, and any error or name that matches nothing fails it. The
  extraction is then read on the netlist. Every driver with a load must be annotated, and a net that the
  extraction names otherwise fails the check. With the extraction, the file must give the worst setup and
  hold slack of the project's constraints at each corner, within 0.1 ps.
- Liberty: a session reads the view alone and links a parent that holds the block as one instance. The cell's
  pins must be the netlist's ports. The parent takes the clocks, loads and derates of the standalone SDC,
  propagated clocks and a zero delay at each port. For every port on a clock, the setup, hold and late and
  early clock-to-output figures of the parent are compared with the block's own report at that corner. That
  report uses the constraints that the view was written with, without the driving cells, so its figures are
  not the block's sign-off figures. The tolerance is 3 ps, above the spread of table interpolation at the
  10 fF load (under 1 ps) and far below the error of a missing derate or a wrong corner.

The selftest damages a copy seven ways, and the read-back of each copy must fail on the case's own line:

=====================================================  ==============================================
damage                                                 caught by
=====================================================  ==============================================
``PIN evt_tvalid`` taken out of the LEF                LEF pins (one port without a pin)
``pin("tapa_ready")`` taken out of the TT view         Liberty pins, and the TT figures
the SS view copied in as the FF view                   FF figures (up to 243 ps off)
one cell name in the functional SDC changed            names that match nothing
a ``source`` line added to the shift SDC               SDC text
a net of the SS extraction renamed                     extraction against the netlist
the TT extraction removed                              missing view
=====================================================  ==============================================

Results
-------

We ran ``make views`` at commit 615d4b7 on two final layouts. On the development layout, a copy of the CI
build of the run 003 flow, the check failed. Its DEF and extraction put the port ``scan_out[15]`` on a net named
``scan_out[0]``, while the netlist names that net after its own port. The extraction therefore leaves the
driver of ``scan_out[15]`` without parasitics on the netlist, and the shift SDC read on the netlist gave a worst
hold slack of 17.31 ps at TT and 3.82 ps at FF, where the database gave 20.99 ps and 11.93 ps. All other
steps passed there.

On a final layout of the flow after the scan output fix of commit e410ed2, ``make views`` passed in 70 s and
``make views-selftest`` in 108 s, with every damaged copy caught. The figures below are from that layout.

- GDS: 275 child cells drawn, the four macro types empty, 20, 8, 4 and 6 macro instances as in the netlist,
  outline 363.96 x 184.14 um.
- LEF and netlist: 55,432 instances linked, 579 pins for 579 ports, no direction differs, supplies on M9,
  signal pins on M4 and M5, obstructions on M1 to M8.
- SDC: every loaded driver annotated, and the worst slacks equal to those of the project's constraints.

  ======  ===============  ===============  ===============  ===============  ===============  ===============
  mode    setup SS         hold SS          setup TT         hold TT          setup FF         hold FF
  ======  ===============  ===============  ===============  ===============  ===============  ===============
  func    29.33 ps         45.56 ps         140.98 ps        30.07 ps         187.55 ps        15.51 ps
  shift   4522.11 ps       37.08 ps         4636.87 ps       24.74 ps         4699.27 ps       13.36 ps
  ======  ===============  ===============  ===============  ===============  ===============  ===============

- Liberty: 579 pins at each corner. The figures of 536 ports were compared, all but the clocks, the resets
  and the scan ports.

.. list-table:: Largest difference, view less block, over all compared ports
   :header-rows: 1

   * - figure
     - ports
     - SS
     - TT
     - FF
   * - setup
     - 396
     - -0.4 ps
     - +0.5 ps
     - +0.5 ps
   * - hold
     - 396
     - -0.1 ps
     - -0.1 ps
     - +0.1 ps
   * - late clock to output
     - 140
     - +0.6 ps
     - +0.4 ps
     - +0.4 ps
   * - early clock to output
     - 140
     - -0.6 ps
     - -0.4 ps
     - -0.3 ps

.. list-table:: Block figures at a few ports, with the view's difference
   :header-rows: 1

   * - port
     - figure
     - SS
     - TT
     - FF
   * - ``evt_tready``
     - setup / hold
     - -33.8 (-0.1) / 244.3 (0.0) ps
     - -48.3 (0.0) / 191.5 (0.0) ps
     - -50.6 (0.0) / 167.6 (+0.1) ps
   * - ``evt_tvalid``
     - late / early output
     - 549.7 (+0.4) / 461.0 (-0.3) ps
     - 398.1 (+0.3) / 338.5 (0.0) ps
     - 315.3 (+0.3) / 270.6 (0.0) ps
   * - ``tapa_valid``
     - setup / hold
     - 32.7 (+0.1) / 102.4 (0.0) ps
     - 4.4 (+0.1) / 82.9 (0.0) ps
     - -6.4 (0.0) / 76.5 (0.0) ps
   * - ``tapa_ready``
     - late / early output
     - 370.5 (+0.3) / 314.8 (-0.4) ps
     - 266.0 (+0.1) / 227.1 (-0.2) ps
     - 207.4 (+0.4) / 178.2 (-0.1) ps
   * - ``ring_in_frame``
     - setup / hold
     - 18.5 (0.0) / 84.4 (0.0) ps
     - -7.7 (+0.4) / 73.7 (0.0) ps
     - -20.2 (-0.3) / 69.4 (0.0) ps
   * - ``ring_out_frame``
     - late / early output
     - 504.6 (+0.4) / 419.4 (-0.4) ps
     - 353.6 (+0.2) / 299.6 (-0.1) ps
     - 270.4 (+0.3) / 232.2 (-0.1) ps

The figures count from the clock edge at the block's clock pin and exclude clock uncertainty.

Not covered
-----------

- The views must be built again from the layout that is signed off. The development layout fails the check,
  as described above.
- The GDS has no layout of the macros, and no DRC or LVS was run on the views themselves.
- There are timing views of the functional mode only. The reset ports' arcs are not compared, because the block
  bounds those paths by an exception that the model leaves out.
- The parent in the read-back uses the same timer as the block. A reader of the views with other conventions
  is not part of the check.
