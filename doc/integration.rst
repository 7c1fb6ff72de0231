Integration notes
=================

This page is for the chip team that places ``kdb`` twice, once per sensor
cluster. The ports, formats and registers are in the interface document, and
the floorplan in the floorplan notes.

Placement and pins
------------------

The block is a 2:1 rectangle, long axis east-west. Its input stream pins are
on the west edge and its result stream pins on the east edge, both in the
upper half, and APB, scan, clocks and resets on the north edge, with the
clocks near the middle. Place the block so that its east edge faces the
neighbor-search engine and its west edge the voxel filter. The pin order is
written by the floorplan stage to ``build/floorplan/kdb_pins.tcl``, and
``make views`` lists it edge by edge for the hand-off.

The block routes signals on M2 to M7. M8 and M9 hold its power mesh, and its
supply pins are the M9 straps, so the chip's grid joins it from above M9.
Keep chip routing off M8 and M9 over the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip provides
   * - ``clk``
     - 1.067 GHz, one eighth of the memory fabric's LPDDR5X-8533 rate
   * - ``pclk``
     - 200 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asynchronous, active low, at least 8 ``clk`` and 4 ``pclk`` cycles,
       with both clocks running

Each reset is synchronized inside the block, so both may come straight from
the chip's reset controller. The port budgets that the block was built to
are the specification's (timing budgets), counted from the mean clock
arrival at the block's registers.

The result stream leaves only 300 ps inside the block, so the chip must keep
its own side of ``m_axis`` within the 609 ps budget, with the search engine
across the die.

Scan
----

``scan_en`` shifts 16 chains: ``scan_in[14:0]`` to ``scan_out[14:0]`` on
``clk`` and ``scan_in[15]`` to ``scan_out[15]`` on ``pclk``, both clocks at
10 ns. Tie ``scan_en`` low in functional use. The chain lengths are written
by the placement stage to ``build/place/scan_chains.txt``.

Views
-----

``make views`` writes the hand-off views of the base revision to
``build/views``: the GDS, the LEF abstract, the netlist, the SPEF of the
routed wires, the SDC, a timing model for each of the SS, TT and FF corners
and the pin order (``kdb_pin_order.txt``, edge by edge). Each timing model is
written in a session with that corner alone, so that the fast model never
takes the slow clock-to-output, and from constraints without the port
driving cell, which the top gives itself. The SRAM views of the kit are
typical only, so every timing figure that rests on them is an estimate.

The ECO revisions are delivered as their routed databases
(``build/eco_a/layout/final`` and ``build/eco_b/layout/final``), built by
``make eco_a`` and ``make eco_b``. They keep the base revision's outline,
pins and clock tree, so the base views serve for floorplanning the chip.
