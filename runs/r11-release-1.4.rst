r11: release 1.4 signed off by one release run
==============================================

Run
---

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` of a clean clone of
commit 4607448 in ``/work/rel14``, with ``build`` linked to an empty
folder, from 13:18 to 17:29, 4 h 10 min. It built all four revisions to GDS in
29 minutes (13:18 to 13:47), then signed them off one at a time with 8
jobs, about 55 minutes each, with the own checks and views beside the
first run and the checks of the views beside the second. The machine's
memory in use peaked at 30.4 GB, with trial runs of run e10 going
beside it.

.. code-block:: text

   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kdb-eco_a: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kdb-eco_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kdb-eco_c: 31 passed; not applicable: antenna, levels, faults

The release bars held in each run, the lock and ``record`` among them. The
final DEF of every revision equals, byte for byte, the one that run r10
signed off revision by revision, so release 1.4's figures are r10's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO a
     - ECO b
     - ECO c
   * - setup at SS, hold at FF
     - +29.9 ps, +1.5 ps
     - +16.5 ps, +1.4 ps
     - +16.5 ps, +1.4 ps
     - +16.4 ps, +1.4 ps
   * - port registers of ``clk`` from the mean arrival at SS (limit 46.9 ps)
     - 26.0 ps
     - 26.0 ps
     - 26.1 ps
     - 26.1 ps
   * - power, of which standard cells (limit 26.9 mW for the base)
     - 100.41 mW, 26.18 mW
     - 100.49 mW, 26.25 mW
     - 100.49 mW, 26.26 mW
     - 100.49 mW, 26.26 mW
   * - static IR drop (limit 2%)
     - 0.85%
     - 0.85%
     - 0.85%
     - 0.85%
   * - placed cells, synthesized cells
     - 86,916, 74,529
     - 87,286, 74,956
     - 87,423, 74,394
     - 87,423, 75,078
   * - cells added, removed, resized, moved (limit 400; ECO c 0)
     - not applicable
     - 382, 12, 0, 0 (382)
     - 227, 90, 0, 0 (227)
     - 0, 0, 0, 0 (0)
   * - nets rerouted
     - not applicable
     - 694
     - 672
     - 33
   * - tile of 2,048 points (limit 6,000 cycles)
     - 5,438
     - 5,438
     - 5,438
     - 5,438

Own checks and views
--------------------

The own checks of every revision passed: 16 chains shift in each, the
four-state reset check finds no unknown output after reset on the RTL and
the final netlist, the targets check holds the outline, macros, layers and
the spare pool (11 spare gates in use in ECO c), and the hold cells are 577
at the SRAM inputs and 926 elsewhere in every revision (limits 2,350 and
1,000). The hand-off views of all four revisions were written, the base's
stand-alone constraints read back within 1.7 ps of sign-off in every mode
and corner, every timing model of the four revisions was within 2 ps of
its routed design, or below it, at 52 port checks, and the spares took
0.078 mW with their share of the clock buffers (limit 0.2 mW).

.. code-block:: text

   readback: func FF hold slack 1.5 ps, sign-off 1.5 ps, difference +0.0 ps, agrees
   port arcs: the FF model is within 2 ps of the routed design or below it at 52 port checks
   power split: spare cells 0.064 mW, with 0.014 mW of clock buffers for their 49 of 19239 flip-flops 0.078 mW, within 0.2 mW
   hold cells: 926 off the SRAM inputs, within the target of 1000

Not done
--------

- ECO a's pivot still splits the nodes of DR-24 to DR-28 far from half.
  The mend of run e10 needs at least 553 ECO cells against the limit of
  400 and is not built.
- Hold at FF is +1.4 ps in the ECO revisions and +1.5 ps in the base, and
  926 of the 1,000 hold cells allowed off the SRAM inputs are used.
- ECO a uses 382 of its 400 cells.
- The older weaknesses stand: typical-only SRAM views, the flow's repairs
  on its own extraction, the read-back's scan enable in shift mode, the
  model's hold pessimism, 12 unknown defaults in the equivalence reference
  and 84,000 to 87,000 placed cells against the estimate of 50,000.
