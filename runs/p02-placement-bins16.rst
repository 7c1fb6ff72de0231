p02: placement at 16 bins
=========================

The RTL at 4cda491, with ``BINS`` at 16, was synthesized and placed with
``make place`` in 54 seconds on four threads. This is the trial netlist's
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - p01 (32 bins)
     - p02 (16 bins)
   * - synthesized cells
     - 96,698
     - 86,728
   * - placed cells, taps excluded
     - not recorded
     - 98,935
   * - flip-flops
     - 20,189
     - 18,980
   * - core
     - 346.1 x 173.1 um
     - 339.12 x 169.56 um
   * - utilization after placement
     - 50%
     - 50%
   * - setup WNS at SS
     - -39.8 ps
     - -18.8 ps
   * - setup TNS at SS
     - -696 ps
     - -113 ps
   * - SLVT share
     - 3.0%
     - 4.8% of synthesized cells

The worst path is still the pivot's prefix sum, now a chain of nine full
adders from a bin counter to a partial sum, 891 ps against 873 required:

.. code-block:: text

   Startpoint: u_pivot.bin_count[12][0]$_DFF_P_
   Endpoint: u_pivot.quads[15][9]$_DFF_P_
     71.2 v  bin_count[12][0]/QN (SDFHx1_ASAP7_75t_L)
     ...     9 x FAx1 carry and sum
    891.5    data arrival time
    872.7    data required time
    -18.8    slack (VIOLATED)

The miss is within 5% of the period (47 ps), which is where the trial
netlist was to be. The pivot's adder chain is the next change: its partial
sums can be split over one more stage, since the pivot gap is 8 cycles
against the limit of 10.

The placed netlist was proved equal to the RTL (scan enable held at 0, the
scan outputs removed from both sides), and the floorplan check passed.
Clock tree, routing and hold at FF were not run in this record.

.. image:: p02-placement-bins16.png
   :width: 600
