r03: first full sign-off of the release 1.1 base
=================================================

The layout of l01, with every pin placed from the committed pin order, was
built in the working tree at 4 threads (``make finish``, about four minutes)
and judged by one full run, ``signoff run signoff/kdb.toml -j 8``, of 50
minutes. The base's own checks ran on the same build: the scan shift of all
16 chains with the chain list of the clock tree stage, the four-state reset
check, the targets check and ``make hold-cells``. Both ECO revisions were
then built on it (``make eco_a``, ``make eco_b``) and their cell counts taken
by ``--only frozen`` runs. The commits are those of b7085b1 to a48a4a1 in
the working tree.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL kdb (not signed off): 28 passed; failed: goals, record; not applicable: frozen, antenna, levels, faults
   ERROR goals        3 of 4 items passed, 0 s
           error power_mw_-_macro_power_mw: this run measured no figure power_mw - macro_power_mw
   FAIL  record       11 of 16 items passed, 0 s
           fail power_mw: 100.72, recorded as 107.91 (within 2.16)
           fail synth_cells: 74489, recorded as 86806 (within 1.74e+03)

Every check of the design passed. The two failures are the project's own
bookkeeping. The new goal on the standard-cell power named a formula as its
figure, where a formula needs a name of its own and a ``value``, and the
runs table still held release 1.0's figures. Both are mended (the goal is now
``standard_cell_power_mw``, and ``runs/signoff.csv`` holds this run's
figures), but the run was not repeated in this session, so the base of
release 1.1 is not yet signed off.

Figures
-------

Note added with run h02: the two hold cell figures below (1,380 and 1,236)
and the own-check lines that give them are not reproduced by ``make
hold-cells`` on this run's layout, which counts 1,665 at the SRAM inputs
and 1,746 elsewhere, 3,411 in all; h02 withdraws them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r02)
     - release 1.1 base (r03)
     - target
   * - setup at SS, worst
     - +19.6 ps
     - +40.0 ps
     - 0
   * - hold at FF, worst
     - +6.9 ps
     - +6.5 ps
     - 0
   * - standard-cell power on the workload
     - 33.61 mW
     - 26.50 mW
     - at most 26.9 mW
   * - power as sign-off reports it
     - 107.91 mW
     - 100.72 mW
     - none
   * - synthesized cells
     - 86,806
     - 74,489
     - estimate
   * - placed cells
     - 105,608
     - 87,768
     - at most 95,000
   * - hold cells at the SRAM inputs
     - 2,350
     - 1,380
     - at most 2,350
   * - hold cells off the SRAM inputs
     - 3,692
     - 1,236
     - at most 1,000 (missed)
   * - static IR drop, VDD
     - 0.92%
     - 0.92%
     - 2%
   * - DRC in the judged windows
     - 0
     - 0
     - 0
   * - starting utilization in the frozen outline
     - 46.07%
     - 43.94%
     - outline frozen at 46.07%

The standard-cell power split (``make power-split``):

.. code-block:: text

   part                              cells   internal  switching    leakage      total
   flip-flops                        19190      9.371      1.319      0.008     10.699
   clock gates                         481      0.393      0.331      0.011      0.735
   clock buffers                      1205      2.561      3.626      0.008      6.194
   setup buffers                      3048      0.097      1.092      0.004      1.193
   hold buffers                       3411      0.083      0.196      0.000      0.280
   port and slew buffers              5514      0.632      3.130      0.010      3.772
   flip-flop output inverters         9941      0.081      0.740      0.002      0.823
   logic                             44884      1.306      1.482      0.015      2.802

   SRAM full activity (sign-off)        11          -          -          -     40.300
   SRAM views                           11     31.609      0.899      1.418     33.926
   standard cells                                14.524     11.917      0.057     26.498

The flip-flops fell from 16.2 to 10.7 mW, since 11,421 of them now see the
clock only when they load, and the setup buffers from 5.1 to 1.2 mW. The
slew buffers that the repair after placement builds, ``scan_en``'s tree
among them, take 3.8 mW, where the placer's own buffers had stood in release
1.0. The hold buffers counted by name (3,411) include the delay cells of the
route stage's repair. ``make hold-cells`` counts 2,616 by cause.

Own checks
----------

.. code-block:: text

   scan: 16 passed, 0 failed
   xcheck: 2 passed, 0 failed
   check: final: 87768 cells, within 95000
   check: final: the 11 macros stand where the outline froze them
   check: die and core equal the outline frozen with the RTL
   check: starting utilization 43.94% in the outline frozen at 46.07% (target 46%)
   hold cells: 1380 at the SRAM inputs, within the target of 2350
   ERROR: hold cells: 1236 off the SRAM inputs, over the target of 1000

The targets check was seen to fail on a copy of the placed DEF with one
macro moved by 0.432 um (``FAIL: place: macro u_bank_b3.u_macro at 279720
2160 N, frozen at 279288 2160 N``).

ECO revisions
-------------

Both ECOs were built on this base with the gate matching of the netlist
comparison. ECO b's first layout failed its paired proof at
``u_sequencer.any_inner``, a wrong value match, and passed once that register
was built alone. The final netlists of both are proved equal to their
patched RTL.

.. list-table::
   :header-rows: 1

   * - revision
     - edit list
     - added, resized, moved (sign-off's frozen check)
     - flow's SS setup after repair
   * - ECO a
     - 81 gates, 1 flip-flop
     - 82 + 31 + 1 = 114 of 400
     - -2.7 ps (flow's own extraction)
   * - ECO b
     - 222 gates, 3 flip-flops
     - 232 + 8 + 2 = 242 of 400 before the slew repair, 249 after it
     - 0

Views
-----

``make -j 2 views`` then wrote the views of all three release 1.1 revisions
from these builds, and ``make readback port-arcs`` checked them against this
run's report:

.. code-block:: text

   readback: func SS setup slack 40.0 ps, sign-off 40.0 ps, difference +0.0 ps, agrees
   readback: func FF hold slack 6.5 ps, sign-off 6.5 ps, difference +0.0 ps, agrees
   readback: shift FF hold slack 6.5 ps, sign-off 6.5 ps, difference +0.0 ps, agrees
   port arcs: the SS model is within 2 ps of the routed design or below it at 26 port checks

All eight read-backs agree within 0.1 ps, and none of the seven models is
optimistic at any of its 26 port checks.

ECO a sign-off
--------------

The full run of ``signoff/kdb-eco_a.toml`` (51 minutes) followed:

.. code-block:: text

   SIGNOFF FAIL kdb-eco_a (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.013427, recorded as 0.040006 (within 0.0187)

Every check of the design passed, the frozen layout included, with setup
+13.4 ps, hold +6.1 ps, 114 cells added, resized or moved, 100.73 mW in all
and 26.50 mW of standard cells. ECO a's rows of the runs table had been
filled with the base's figures ahead of the run, and the setup slack lay
outside 2% of them. They now hold this run's figures, and the run is not yet
repeated.

ECO b sign-off
--------------

ECO b's first full run failed ``electrical`` and passed every check that had
ended before it was stopped (lock, rebuilt, size, bench, structure, design,
coverage, placement, crossings, equiv, frozen, lvs, gatesim, grid, mutants,
rtl, drc, parasitics, slack, corners and power):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1616 s
           fail slew/func/SS: 158 pins over; worst eco_b_25/A3 0.3992 ns (at most 0.32), eco_b_25/A2 0.3992 ns (at most 0.32)

The edit drives a net of 38 loads anew from a new gate, and the fix stage
repaired only setup and hold. It now counts the pins over their slew limit
and repairs them first. ECO b was rebuilt with it (188 misses in the flow's
own timing, none left) and proved equal to its synthesis and its patched
RTL again, and the run was stopped and started again on the new layout. The
base and ECO a layouts of this record were built before that change. Their
fix stages either passed through (base) or repaired setup alone (ECO a), and
sign-off found no slew miss in either, but neither was rebuilt to show that
it comes out the same.

The second run, on the rebuilt layout (48 minutes at 12 jobs):

.. code-block:: text

   SIGNOFF FAIL kdb-eco_b (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   FAIL  record       14 of 17 items passed, 0 s
           fail eco_cells: 249, recorded as 242 (within 4.84)
           fail excepted_endpoints: 260, recorded as 256 (within 0.02)
           fail setup_slack_ns: 0.017016, recorded as 0.040006 (within 0.0187)

Every check of the design passed, electrical and frozen included, with
setup +17.0 ps, hold +6.1 ps, 249 cells added, resized or moved (the slew
repair added 7), 100.73 mW in all and 26.51 mW of standard cells. As for
ECO a, the runs table had held figures filled in ahead of the run. It now
holds this run's, and the run is not yet repeated.

Not run in this session: repeats of the three runs with the mended goal and
runs table, and one ``make signoff`` from a clean checkout. The models' hold pessimism,
traced on release 1.0's views (integration notes), was not mended.
