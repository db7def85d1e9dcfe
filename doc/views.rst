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
- The standalone SDCs are written from the project's constraints, read as after the clock tree with the SS
  extraction. Each port delay therefore names the register nearest the mean clock arrival at SS as its
  reference pin. The driving cells and loads of the block's constraints are kept.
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
  clocks. With ideal clocks the block's outputs arrive earlier by that delay (about 165 ps on ``tapa_clk`` at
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
- SDC: the file must contain no ``source`` line and no path of the build machine. It is read on the netlist with
  the SS cells, and any error or name that matches nothing fails it. With the SS extraction it must give the
  worst setup and hold slack that the project's constraints give, within 0.1 ps.
- Liberty: a session reads the view alone and links a parent that holds the block as one instance. The cell's
  pins must be the netlist's ports. The parent takes the clocks, loads and derates of the standalone SDC,
  propagated clocks and a zero delay at each port. For every port on a clock, the setup, hold and late and
  early clock-to-output figures of the parent are compared with the block's own report at that corner. That
  report uses the constraints that the view was written with, without the driving cells, so its figures are
  not the block's sign-off figures. The tolerance is 3 ps, above the spread of table interpolation at the
  10 fF load (under 1 ps) and far below the error of a missing derate or a wrong corner.

The selftest damages a copy six ways, and the read-back of each copy failed on the case's own line:

=====================================================  ==============================================
damage                                                 caught by
=====================================================  ==============================================
``PIN evt_tvalid`` taken out of the LEF                LEF pins (one port without a pin)
``pin("tapa_ready")`` taken out of the TT view         Liberty pins, and the TT figures
the SS view copied in as the FF view                   FF figures (up to 234 ps off)
one cell name in the functional SDC changed            names that match nothing
a ``source`` line added to the shift SDC               SDC text
the TT extraction removed                              missing view
=====================================================  ==============================================

Results
-------

We ran ``make views`` and ``make views-selftest`` at commit c360897 on the development layout, a copy of the
CI build of the run 003 flow. Both passed. The views and the read-back took 36 s, the selftest 61 s.

- GDS: 277 child cells drawn, the four macro types empty, 20, 8, 4 and 6 macro instances as in the netlist,
  outline 363.96 x 184.14 um.
- LEF and netlist: 55,235 instances linked, 579 pins for 579 ports, no direction differs, supplies on M9,
  signal pins on M4 and M5, obstructions on M1 to M8.
- SDC: functional worst setup and hold slack at SS 29.18 ps and 40.50 ps, shift 4520.99 ps and 36.00 ps,
  equal to those of the project's constraints.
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
     - +0.5 ps
     - +0.4 ps
     - +0.5 ps
   * - hold
     - 396
     - -0.1 ps
     - -0.1 ps
     - -0.1 ps
   * - late clock to output
     - 140
     - +0.7 ps
     - +0.5 ps
     - +0.4 ps
   * - early clock to output
     - 140
     - -0.4 ps
     - -0.3 ps
     - -0.4 ps

.. list-table:: Block figures at a few ports, with the view's difference
   :header-rows: 1

   * - port
     - figure
     - SS
     - TT
     - FF
   * - ``evt_tready``
     - setup / hold
     - -9.4 / 189.9 ps
     - -28.8 / 155.5 ps
     - -31.0 / 138.0 ps
   * - ``evt_tvalid``
     - late / early output
     - 502.3 (+0.6) / 421.7 (-0.2) ps
     - 367.1 (+0.4) / 311.4 (-0.1) ps
     - 292.4 (+0.3) / 250.0 (-0.1) ps
   * - ``tapa_valid``
     - setup / hold
     - 64.4 / 84.9 ps
     - 26.8 / 75.8 ps
     - 10.6 / 67.7 ps
   * - ``tapa_ready``
     - late / early output
     - 344.7 (+0.4) / 292.3 (0.0) ps
     - 247.9 (+0.3) / 211.0 (0.0) ps
     - 193.3 (+0.1) / 165.5 (-0.2) ps
   * - ``ring_in_frame``
     - setup / hold
     - -18.1 / 82.3 ps
     - -26.1 / 72.6 ps
     - -27.1 / 65.1 ps
   * - ``ring_out_frame``
     - late / early output
     - 340.8 (+0.4) / 287.0 (-0.2) ps
     - 243.0 (+0.2) / 206.3 (-0.2) ps
     - 188.2 (+0.1) / 160.7 (-0.1) ps

The setup and hold figures at these ports differ by 0.2 ps at most. The figures count from the clock edge at
the block's clock pin and exclude clock uncertainty.

Not covered
-----------

- The figures above are from the development layout, whose DEF still puts ``scan_out[15]`` on the net
  ``scan_out[0]``. They must be taken again from the final layout.
- The GDS has no layout of the macros, and no DRC or LVS was run on the views themselves.
- There are timing views of the functional mode only. The reset ports' arcs are not compared, because the block
  bounds those paths by an exception that the model leaves out.
- The reference pins of the standalone SDCs are chosen at SS. At TT and FF the register they name may lie a few
  picoseconds from that corner's mean arrival.
- The parent in the read-back uses the same timer as the block. A reader of the views with other conventions
  is not part of the check.
