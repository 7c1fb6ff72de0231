s02: spare cell clusters in the base, and ECO a and b made again on it
======================================================================

Change
------

Release 1.1.1 had no spare cells, so any fix after the base layers are
released would need new cells and a full mask set. Commit 4c75d81 adds
``flow/spares.tcl``, which the placement stage runs after global placement
and before the scan stitch. It finds the regions where cells stand from the
placed macros and the rows, and puts clusters of 20 cells (19 without the
flip-flop at the ends of the macro row) on a grid in each. The floorplan
notes (Spare cells) give the mix and the grid derivation.

``make finish`` at 8 threads rebuilt the base from placement onward in a
build folder whose synthesis and floorplan were copied from the 1.1.1 build
(their stamps did not change). Placement to GDS took under 2 minutes.

.. code-block:: text

   spares: band       339.7 x  84.5 um, 39 clusters
   spares: west        44.9 x  85.3 um,  6 clusters
   spares: channel1    11.3 x  85.3 um,  2 clusters
   ...
   spares: east        44.7 x  85.3 um,  6 clusters
   spares: 61 clusters, 1208 cells
   scan: chain  0 on clk   1276 flip-flops
   cts: after the tree: SS setup WNS -245.2 ps TNS -11206.7 ps, hold WNS -48.8 ps TNS -10407.2 ps
   route: 0 router markers left
   fix: nothing to repair

The 49 spare flip-flops went through the tree on ungated leaves and into
the chains (15 ``clk`` chains of 1,275 or 1,276, against 1,272 or 1,273 in
release 1.1.1). The tree builder moved their clock pins without complaint,
since they carry no ``dont_touch``.

Checks
------

On the placed design the CI checks passed: the placed netlist proved equal
to the RTL with all 1,208 spares in it (``make equiv``, registers free), the
early sign-off run passed its 5 checks, and the floorplan check passed with
19,239 flip-flops on the chains. ``scripts/check_targets.tcl build``:

.. code-block:: text

   check: final: 87350 cells, within 95000
   check: final: 61 spare clusters, 1208 cells, 115.0 um2, 0.79% of the standard-cell area
   check: final: spares by kind: ao 61, aoi 61, buffer 122, delay 61, flop 49, inverter 244, nand 183, nor 183, oai 61, tiehi 61, tielo 61, xor 61
   check: final: every unused spare gate has its inputs tied and no load, every spare flip-flop D tied and QN on its chain
   check: final: spare clusters by region: band 39, channels 10, west 6, east 6
   check: final: every cell within 30 um of a spare cluster, the farthest rebuffer58274 at 27.3 um
   check: layout targets met

The first version of the spare check failed the base on
``spare_channel1_00_flop1``, whose scan output passes an inverter pair that
timing repair put on the shift path. The check now passes inverters, as it
passes buffers, hold cells and the scan output gates. To see it fail, it
read a copy of the final DEF with the six east-strip clusters removed, a
spare NAND input and a spare flip-flop's D moved to a signal net, a spare
inverter's output loaded, and a functional load added to a spare
flip-flop's scan output. It exited 1 with every fault named:

.. code-block:: text

   FAIL: final: spare flip-flop spare_band_00_flop1 has D untied
   FAIL: final: spare spare_band_00_nand1 has input A untied
   FAIL: final: spare flip-flop spare_band_01_flop1 drives more than its scan chain
   FAIL: final: 1 spare gates drive a load, where the revision uses 0
   FAIL: final: 186 cells lie over 30 um from every spare cluster, the farthest load_slew54544 at 46.5 um
   check: 5 targets missed

The check reads the DEF with Tcl and takes about 2 minutes a revision.

``make hold-cells`` counts 994 hold cells at the SRAM inputs and 448
elsewhere (65 on scan paths, 383 on functional paths), within 2,350 and
1,000, against 977 and 495 in release 1.1.1. The spare delay cells are not
counted, since they carry the ``spare_`` prefix.

ECO a and ECO b
---------------

``make eco_a`` first stopped at its paired proof:

.. code-block:: text

   diagnosis: registers without partner (none found): candidate spare_band_00_flop1, candidate spare_band_01_flop1, ... and 45 more
   diagnosis: 1003 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The netlist comparison had already carried the spares through
(``--carry spare_``, 1,208 cells), and the edit list was the same as in
release 1.1.1 (81 gates and one flip-flop). The paired proof now leaves the
unused spares out of the layout's netlist (commit 36cc50c, tools notes),
and then both proofs of ECO a and of ECO b ended equivalent.

.. list-table::
   :header-rows: 1

   * - figure (flow)
     - base
     - ECO a
     - ECO b
   * - edit list
     - 
     - 81 gates, 1 flip-flop
     - 222 gates, 3 flip-flops
   * - cells removed by the edit
     - 
     - 42
     - 63
   * - setup at SS, hold at FF after the fix stage (own extraction)
     - +24.0 ps, +1.3 ps
     - -0.8 ps, +1.3 ps
     - +2.2 ps, +1.3 ps
   * - hold cells at the SRAM inputs, elsewhere
     - 994, 448
     - 994, 448
     - 994, 448

The flow's own extraction reads setup a few ps worse than sign-off, as in
earlier releases, and the sign-off figures are in the runs table.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/fix/kdb.odb``
     - 1f86b24ae058dd2f
   * - ``build/final/kdb.def``
     - 1073014cc5aa2cf5
   * - ``build/eco_a/layout/final/kdb.def``
     - 7d3b79e48e91ca72
   * - ``build/eco_b/layout/final/kdb.def``
     - 3a1ff5b31d7cd1fc

Not checked here
----------------

The power of the spares was not measured in this run. Its base later
missed the standard-cell power target in sign-off (27.67 mW against
26.9 mW), because the tree builder built a deeper tree on the placement that
the spares had moved. Run c01 records that and the tree settings that
followed, which change every layout above, so the figures and hashes of this
run are those of its first base only. The release runs give the final ones.
