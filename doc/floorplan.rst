Floorplan notes
===============

These notes derive the outline, the macro row and the channels of ``kdb``
from the data flow and the synthesized area. The outline figures come from
the synthesized netlist of run f01 at ``BINS`` = 16, the RTL that was
frozen. The scripts that apply them are
``flow/floorplan.tcl`` and ``flow/pdn.tcl``, and ``scripts/check_floorplan.tcl``
holds each placed design to them.

Outline
-------

The core is sized for a starting utilization of 46%, counting the
standard cells after synthesis and the macros, over the core area.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro area, 9 x (16.72 x 84) + 16.72 x 42 + 8.36 x 42
     - 13,694 um2
   * - standard-cell area after synthesis (f01)
     - 12,881 um2
   * - core area at 46%
     - 57,771 um2
   * - core, 2:1, a whole number of 0.27 um rows
     - 339.66 x 169.83 um (629 rows), 57,684 um2, 46.07%
   * - die, with a margin of 2.16 um for the pins
     - 343.98 x 174.15 um, 59,904 um2

The margin is a multiple of 2.16 um, the common step of the rows and of the
M4 tracks, so that the macros, flush with the core's south edge, lie on both.
The outline followed the synthesized area until RTL freeze. It is now
frozen, and ``flow/floorplan.tcl`` gives it as fixed numbers. Release 1.1
synthesizes the same RTL with clock gates into 11,653 um2 of cells, which
fill the frozen core to 43.94% at the start. The outline, pins, macros and
grid stay, because the block's views fix its place in the chip, and the
targets check holds them to the frozen ones.

Macro row
---------

The 84 um banks take half the core height, so the macros stand in one row
along the south edge, flush with it, and the logic takes the 85 um band
above them. Bank Ak and bank Bk hold the same lanes of the two sides, so a
pair of them shares one channel, and the source select and row write of a
lane pair stay in it. The west macro of each pair is mirrored, so that both
pin edges, which are on the macro's west side unmirrored, face the channel.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pairs, west to east
     - A0 B0, A1 B1, bounds table and node table over leaf table, A2 B2, A3 B3
   * - channel between the two macros of a pair
     - 13.5 um
   * - gap between the backs of two pairs, hard placement blockage
     - 3.24 um
   * - row length
     - 5 x (2 x 16.72 + 13.5) + 4 x 3.24 = 247.7 um
   * - macro halo
     - 1.08 um

A channel holds the input registers of its two macros, which the flow keeps
next to their pins, and the hold buffers that the SRAM inputs need at the
fast corner, about five on each of the pair's 2 x 138 inputs, some 200 um2.
That is under half of the channel's rows, which leaves room for the pins'
wires to the logic band. The pocket beside the leaf table, under the node
table, is blocked.

The row is centered, so each end of the core keeps a 46 um strip below the
band. The loader sits at the west end next to the input stream pins, and the
drain at the east end next to the result stream pins.

Pins
----

The input stream enters on the west edge and the result stream leaves on the
east edge, both within the band above the macros. APB, scan, the clocks and
the resets are on the north edge, the clocks at its middle. Until the freeze
the pin placer spread each group over its edge region by the netlist's
connections. Its result is frozen with the outline in
``doc/kdb_pin_order.txt``, and the floorplan now places every pin from that
file, since a new synthesis of the same RTL would move pins within their
regions. The flow writes the placement to ``build/floorplan/kdb_pins.tcl``.

Spare cells
-----------

From release 1.2 the base carries clusters of unused cells, so that a late
fix can be made in the metal and via layers alone. ``flow/spares.tcl``
places them after global placement, before the scan stitch. Every instance
is named ``spare_REGION_NN_KIND``, and the flow writes the names, so the ECO
scripts and the checks find them by that prefix.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - scan flip-flop (not at the ends of the macro row)
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
   * - hold delay cell
     - ``HB1xp67_ASAP7_75t_R``
     - 1
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 4
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 3 each
   * - AOI22, OAI22, AO22, XOR2
     - ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1`` (RVT)
     - 1 each
   * - tie high, tie low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each

A cluster is 20 cells and 1.95 um2 (19 cells and 1.59 um2 without the
flip-flop), on two rows around its grid point. The spares are RVT, the
flavor with the least leakage. The NAND, AOI22, OAI22 and AO22 inputs are
tied high and the others low, and the gates, ties and tie nets are
``dont_touch``. The flip-flop is not, because the clock tree builder must
move its clock pin to a leaf. Its clock joins ``clk`` before the tree, its
D is tied low, and the stitch takes it into a chain.

Every standard cell must lie within 30 um (Manhattan) of a cluster. The
farthest point of a grid cell of width w and height h lies w/2 + h/2 from
its centre, so the script picks, for each region, the grid with the fewest
points that keeps w/2 + h/2 within 28 um, which leaves 2 um for the
cluster's own width and for legalization. It finds the regions by query:
the full-width rows above the tallest macro form the band, and the rows
below are grouped by their extent into the strips west and east of every
macro and the channels between them.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - grid
     - clusters
   * - band
     - 339.7 x 84.5 um
     - 13 x 3 (w/2 + h/2 = 27.1 um)
     - 39
   * - channel, each of 5
     - 11.3 x 85.3 um
     - 1 x 2 (27.0 um)
     - 2
   * - west and east strips
     - 44.9 x 85.3 um
     - 2 x 3 (25.4 um)
     - 6 each, without flip-flops

The 61 clusters hold 1,208 cells, 49 of them flip-flops, and 115 um2, which
is 0.8% of the standard-cell area, against a cap of 2%. The strips hold
little logic, so their clusters leave out the flip-flop, whose clock costs
power at every edge.

Power grid
----------

The standard-cell rails on M1 and M2 join M5 straps every 5.4 um, which join a
mesh of M8 and M9 straps through via stacks. The macros' M4 supply pins are
strapped on M5 and tied up to the mesh. The M9 straps are the block's supply
pins. Signals use M2 to M7.
