h03: the route stage pads hold only where it misses, three revisions rebuilt and measured
========================================================================================

Change
------

Run h02 traced the hold cells off the SRAM inputs to the route stage's hold
repair, which padded every endpoint to its margin although only 12 missed it
by under 0.1 ps. Commits c75e184 and b03a4d9 put h02's trial C into the
flow: the route stage's repair now pads only the endpoints that miss its
2 ps margin (the option is named in the tools notes under "Hold repair").
The tree stage and the fix stage are unchanged.

``make finish``, ``make eco_b`` and ``make eco_a`` at 4 threads rebuilt the
route stage onward in the working build folder at b03a4d9. Synthesis, the
floorplan, placement and the tree stage were not redone, since their stamps
did not change. The layouts equal trial C's, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/fix/kdb.odb``
     - 6898293f7c68eeef
   * - ``build/final/kdb.def``
     - a734aa845b75dfb7
   * - ``build/eco_a/layout/final/kdb.def``
     - ce5d9f35814c7a95
   * - ``build/eco_b/layout/final/kdb.def``
     - 691a3a89cd37be5f

The base took 2 min 6 s from the tree stage's database to GDS. On the
global routes the route stage's hold repair inserted 12 cells for the 12
endpoints that missed, where release 1.1 inserted 1,953. After extraction
one endpoint missed hold by 1.1 ps, and the fix stage repaired it with two
cells. Both ECO builds ended with their final netlists proved equal to
their patched RTL.

Hold cells
----------

``make hold-cells`` on the fix-stage database of each revision:

.. code-block:: text

   Hold cells of build/fix/kdb.odb by cause
   cause                cells   share
   SRAM inputs            977   66.4%
   scan paths              78    5.3%
   functional paths       417   28.3%
   mixed                    0    0.0%
   total                 1472  100.0%
   hold cells: 977 at the SRAM inputs, within the target of 2350
   hold cells: 495 off the SRAM inputs, within the target of 1000

.. list-table::
   :header-rows: 1

   * - revision
     - at the SRAM inputs (at most 2,350)
     - elsewhere (at most 1,000)
     - total
     - release 1.1 (h02), elsewhere
   * - base
     - 977
     - 495
     - 1,472
     - 1,746
   * - ECO a
     - 977
     - 481
     - 1,458
     - 1,710
   * - ECO b
     - 977
     - 481
     - 1,458
     - 1,717

Sign-off figures
----------------

``signoff run`` with ``--only placement,slack,power,goals`` on the base,
and with ``frozen`` as well on each ECO, each with ``--record`` and its own
``--out``, renewed the main figures of ``runs/signoff.csv`` (commit
08ae0f5). The three runs went side by side at 6, 4 and 4 jobs and took
26 minutes each. Placement, slack, power and frozen passed in all three.
``goals`` failed in each, because one goal reads the bench's tile cycles,
which a run without the bench does not measure; the release run decides
the goals. The wire length was not renewed; the release run's ``record``
check compares it.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO a
     - ECO b
   * - setup at SS, hold at FF
     - +38.1 ps, +3.7 ps
     - +16.8 ps, +2.5 ps
     - +20.2 ps, +3.7 ps
   * - power on the workload, standard-cell part
     - 100.67 mW, 26.44 mW
     - 100.67 mW
     - 100.68 mW
   * - placed cells
     - 85,829
     - 85,855
     - 86,022
   * - cells added, resized or moved (at most 400)
     - not applicable
     - 116 (82, 33, 1)
     - 235 (227, 8, 0)

``make power-split`` on the base's run gives the hold buffers 1,472 cells
and 0.205 mW, against 3,411 cells and 0.280 mW in release 1.1 (r04). Every
other part moved by 0.009 mW or less.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - base figure
     - release 1.1 (r04)
     - this run
   * - hold cells at the SRAM inputs, elsewhere
     - 1,665, 1,746
     - 977, 495
   * - placed cells
     - 87,768
     - 85,829
   * - setup at SS, hold at FF
     - +40.0 ps, +6.5 ps
     - +38.1 ps, +3.7 ps
   * - standard-cell power
     - 26.50 mW
     - 26.44 mW
   * - ECO a, ECO b cells against 400
     - 114, 249
     - 116, 235

Not run here: the bench, mutants, equivalence and structure checks of the
command, routing, grid, IR, DRC, LVS, electrical and the rest of the full
sign-off, and the views. The clean-checkout release run r05 runs them all.
