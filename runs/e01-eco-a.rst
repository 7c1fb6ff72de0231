e01: ECO a, tie-break, on the frozen base layout
================================================

ECO a (``eco/eco_a.patch``) alternates points equal to the pivot between
left and right in lane order, starting left at each node, and takes bin m's
own value as the pivot at a bin width of 1. ``make eco_a`` applied it to the
fixed routed database of the base revision at commit 67f9249, in the clean
build of run f05, and sign-off ran every check of ``signoff/kdb-eco_a.toml``
on the result.

Attempts
--------

Three layouts came before the one judged here, each in a scratch folder and
judged at the ECO stage or by sign-off's ``equiv`` and ``frozen`` checks.

1. The first RTL patch formed the tie-break parity by a ripple across the
   eight lanes. After the edit, the path from ``pivot_value`` through a
   lane's comparator and the ripple to the toggle missed setup at SS by
   328.8 ps. The patch now forms the parity in three doubling steps, which
   left 259.8 ps to repair.
2. The first fix stage repaired hold with a margin of 2 ps. The repair then
   padded 515 endpoints that already met, with 343 hold buffers and 99
   resized cells, far over the ECO's limit. The fix stage now repairs only a
   side that misses, and hold to zero slack.
3. Matching the new netlist to the layout by structure flagged 15,327 of
   19,194 endpoints as changed, because synthesis restructured logic that
   the patch did not touch. Matching by simulated values found the 25
   endpoints that changed: the eight ``equal`` flags, the 16 bits of
   ``pivot_value`` and the new toggle. Synthesis had merged the lane mask into each equality
   comparator, so the comparators were copied whole, 257 gates. Writing a
   net as an AND or OR of two layout nets took that to 95 gates.

Result
------

Every check passed in f05 but ``record``, because ``runs/signoff.csv`` held
no figures of the ECO revisions yet. A full run of
``signoff/kdb-eco_a.toml`` with ``--record`` on the f05 build, in the
project's checkout, then gave SIGNOFF PASS and wrote ECO a's figures into
``runs/signoff.csv``. It took 114 minutes on four threads. The bench of
this build predates the directed case ``top_bin``, which ECO a's patch now
carries too.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 638 s
   PASS  frozen       9 of 9 items passed, 819 s
   PASS  slack        36 of 36 items passed, 4296 s
   PASS  drc          3 of 3 items passed, 6777 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kdb-eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan: 16 passed, 0 failed
   xcheck: 2 passed, 0 failed
   check: starting utilization 46.08%, target 46%
   check: layout targets met

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - gates added by the edit
     - 95
   * - flip-flops added (the toggle, on the clock leaf and scan chain of
       ``u_partition.tag_capture[35]``, 3.2 um away)
     - 1
   * - buffers added by the post-route repair
     - 86
   * - cells removed, which drove nothing after the edit
     - 51
   * - sign-off's ``cells_added``, ``cells_resized``, ``cells_moved``
     - 182, 52, 3
   * - cells added, resized or moved, against the limit of 400
     - 237

The edit left 236.3 ps of setup to repair at SS on the same path as in
attempt 1, and the repair met it with 86 buffers and 34 resized cells
(+20.6 ps setup at SS and +6.9 ps hold at FF in the flow's extraction).
Sign-off measured +20.9 ps of setup at SS, +6.9 ps of hold at FF, 0.92% of
IR drop and 107.9 mW on the workload, whose ``tile_cycles`` stays at 5,438.
The scan shift (19,191 flip-flops on 16 chains), the four-state reset check
and the targets check pass on the final netlist. The SRAM views are typical
only, so the slack, power and IR figures that involve the macros are
estimates.
