f05: all three revisions from a clean checkout
==============================================

A fresh clone of commit 67f9249 was built by ``make signoff`` on four
threads: synthesis of the frozen RTL to GDS, ECO a on the fixed base
database, ECO b on the fixed ECO a database, then the full sign-off runs of
``signoff/kdb.toml``, ``signoff/kdb-eco_a.toml`` and
``signoff/kdb-eco_b.toml`` one after the other. The build took about
20 minutes, and each sign-off run close to two hours. The later commits
change only the run records and documents.

The base revision passed. ECO a passed every check but ``record``, because
``runs/signoff.csv`` held figures of the base revision only. ECO b would
have failed the same way, so its run was stopped, and the project's own
checks of the three final netlists were run by hand with the commands that
``make signoff`` uses. ECO a was then judged by a full run with
``--record`` on this build and passed (e01). ECO b's run ran out of memory
beside it and is still to be made (e02).

.. code-block:: text

   SIGNOFF PASS kdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for kdb-eco_a: run once with --record, and commit it
   SIGNOFF FAIL kdb-eco_a (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - own check on the final netlist
     - base
     - ECO a
     - ECO b
   * - scan shift
     - 16 chains passed, 19,190 flip-flops
     - 16 passed, 19,191
     - 16 passed, 19,194
   * - four-state reset check (RTL and netlist)
     - 2 passed
     - 2 passed
     - 2 passed
   * - targets (SLVT share, outline, starting utilization, layers)
     - met, SLVT 2.0%, 46.07%
     - met, SLVT 2.1%, 46.08%
     - met, SLVT 2.1%, 46.09%

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base
     - ECO a
   * - setup slack at SS
     - +19.6 ps
     - +20.9 ps
   * - hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - static IR drop, VDD
     - 0.92%
     - 0.92%
   * - power on the workload
     - 107.9 mW
     - 107.9 mW
   * - ``tile_cycles`` on the final netlist (gate simulation)
     - 5,438
     - 5,438
   * - cells added, resized, moved (limit 400)
     - not applicable
     - 182, 52, 3 (237)

The mutants check passed in the base and ECO a (29 of 30 mutants of the 'all'
class caught), but its notes named a third survivor beside the two that
change nothing at the ports (run f01): survivor 23 inverts bit 4 of lane 0's
top-bin count in the carry of the pivot's first lane compressor, which
moves that bin's sum by 32 when lane 1's count has bit 4 set and lane 2's
has not. No case had such counts in a bin that decided the median. The
directed case ``top_bin`` (commit 7c35536) gives lane 1 alone 16 samples in
the top bin and puts the root's median 4 samples past half, so the error
moves the median bin. A run of ``lock``, ``design``, ``bench``, ``mutants``
and ``coverage`` with it caught 30 of 30, with ``tile_cycles`` still 5,438.

The base figures equal those of f04, and the ECO edits equal those of the
scratch builds in e01 and e02 (95 gates and 1 flip-flop, then 277 gates and
3 flip-flops). The clone lay outside the project's working folder, so the
``lock`` check had no locked limits to compare and did not apply. It was run
on its own in the project's checkout for all three configurations and
passed. The RTL half of the four-state check reads the base RTL for each
revision, so only its netlist half judges the ECOs. The SRAM views are
typical only, so the slack, power and IR figures that involve the macros are
estimates. The DRC deck judged 126 of the die's 630 windows in each
revision, as it does by default.

.. image:: f05-routed-base.png
   :width: 640

The routed base layout of this run, drawn from its final DEF by
``scripts/picture.py --width 640``.
