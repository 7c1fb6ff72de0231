l01: first layouts of release 1.1
==================================

These runs took the unchanged RTL from synthesis to a repaired routed
database at 4 threads in the build folder of the working tree, one change at a
time, to see what each change does before any sign-off run. Each layout took
about five minutes. The figures come from each stage's report and from
``make hold-cells``.

Clock gating
------------

Synthesis now replaces the feedback multiplexer of every group of at least 8
flip-flops that share a load enable with an ICG cell, at most 32 flip-flops
behind one gate. Trials of the gate cell and group size gave:

.. list-table::
   :header-rows: 1

   * - gate, group size
     - gates
     - gated bits
     - cells
     - missed clock (estimate)
   * - ICGx1, 8 (no upper bound)
     - 1,451
     - 11,421
     - 75,228
     - 113 ps
   * - ICGx1, 8 to 16
     - 805
     - 11,677
     - 74,599
     - 57 ps
   * - ICGx2, 8 to 32
     - 474
     - 11,421
     - 74,500
     - 59 ps
   * - ICGx4, 8 to 64
     - 322
     - 11,997
     - 74,371
     - 83 ps

ICGx2 with 8 to 32 flip-flops was taken: fewer gates than the smaller groups
at the same estimate. The netlist has 74,489 cells (86,806 in release 1.0),
481 gates with the source's own seven, and 11,180 flip-flops that drive an
output inverter (18,124 before). The remaining inverters feed D pins of
other flip-flops, ports and multiplexers, where the stored polarity must be
kept. The project's equivalence proof of the gated netlist against the RTL
passed (``make equiv NETLIST=build/synth/kdb.v``). The sign-off command's
logic checks read the final DEF, so they ran on the first layout of this
netlist (``--only design,equiv,rtl,structure,crossings,power,slack,clocks,electrical``):
all passed, with setup +42.0 ps, hold +5.6 ps and 102.1 mW.

The first layout failed the flow's scan check: synthesis ties the test
enable of the gates that it infers low.

.. code-block:: text

   ERROR: clockgate$_99/SE is driven by 'clockgate$_99_13784/L', not by scan_en
   ERROR: 474 scan connections are wrong

The floorplan stage now moves every gate's test enable to ``scan_en``.

Layout changes
--------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup buffers
     - slew buffers
     - clock buffers
     - hold at SRAM inputs
     - hold elsewhere
   * - release 1.0 (r02)
     - 11,714
     - 853
     - 731
     - 2,350
     - 3,692
   * - gating alone
     - 11,120
     - 516
     - 1,095
     - 3,099
     - 5,060
   * - no placer buffering, chains by leaf
     - 3,767
     - 5,134
     - 1,475
     - 4,297
     - 1,601
   * - hold repair with delay cells
     - 3,661
     - 5,131
     - 1,475
     - 2,502
     - 1,380
   * - SRAM clock one level earlier
     - 3,661
     - 5,131
     - 1,475
     - 1,407
     - 1,227
   * - route stage hold margin 2 ps
     - 3,661
     - 5,131
     - 1,475
     - 1,380
     - 1,236

Placement keeps none of the placer's own buffering. The setup buffers fell
from 11,120 to 3,767, and the repair after global placement builds the
electrical trees instead (5,134 slew buffers, ``scan_en`` among them).

The chains keep the flip-flops that the placement stitch gave them and are
stitched again after the tree, leaf by leaf in falling order of clock arrival
at the fast corner, with 1,987 joins between leaves over 16 chains. Hold
cells on scan paths fell from 4,109 to 356.

The gated tree is deeper. Its register arrivals at FF are 189 to 215 ps,
against about 130 to 150 ps in release 1.0, and the 5% derate on the longer
clock paths asks more hold padding everywhere. With the kit's HB delay cells
freed for hold repair only, the SRAM inputs took 2,502 cells. The SRAM clocks
then hung one buffer level ahead of the register leaves, which brought them to
1,407. Their read data, registered on arrival, keeps several hundred ps of
setup.

The route stage repaired hold with a 5 ps margin on the global routes, on top
of the tree stage's 5 ps, and padded 1,289 endpoints that met hold. At 2 ps
it still padded 1,271, so those endpoints lost 3 ps or more between the
placement estimate and the global routes. The margin stays at 2 ps.

Note added with run h02: the hold cell figures of this table's last two
columns are not reproduced by ``make hold-cells`` on the final layout of
the last trial, which counts 1,665 at the SRAM inputs and 1,746 elsewhere;
h02 withdraws them, and finds the route stage's padding of endpoints that
meet hold, not its margin, behind most of the cells.

Hold cells off the SRAM inputs stay at 1,236, over the target of 1,000:
416 on scan paths (329 scan-in pins, mostly chain joins and flip-flop pairs
whose own clock-to-output misses the 8 ps uncertainty) and 819 on functional
paths, where gated and free leaves of the deeper tree differ in arrival.

Pins
----

The first sign-off run of these layouts stopped at the ``rebuilt`` check.
The pin placer places pins by the netlist's connections, and with the new
netlist the north pins moved:

.. code-block:: text

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail doc/kdb_pin_order.txt: differs from build/final/kdb_pin_order.txt

The floorplan now places every pin from the committed pin order, which is the
frozen one, and the run was started again on the new layout.

Not run here: the ECO revisions, whose edit lists do not yet apply to the
gated base (see the ECO notes).
