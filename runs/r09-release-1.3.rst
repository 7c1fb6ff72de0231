r09: release 1.3 signed off by one release run
==============================================

Run
---

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` of a clean clone of
commit e8e04f1 in ``/work/rel14``, with ``build`` linked to an empty folder,
from 01:53 to 06:09. It built all four revisions to GDS and views in
about 20 minutes (01:53 to 02:13), then signed them off one at a time with
8 jobs, about an hour each, with the own checks and views beside the first
run and the checks of the views beside the second. The whole run took 4 h
16 min. The machine's memory in use peaked at 30.1 GB, and the largest
process held 20.5 GB.

.. code-block:: text

   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kdb-eco_a: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kdb-eco_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS kdb-eco_c: 31 passed; not applicable: antenna, levels, faults

The release bars held in each run: the lock compared the limits with the
locked copies, and ``record`` compared the figures with ``runs/signoff.csv``
within 2% (the base's rows from r08, the ECOs' slack and cell rows from
e07). The final DEF of every revision equals, byte for byte, the one that
the partial runs of e07 measured.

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
     - +18.1 ps, +1.5 ps
     - +18.1 ps, +1.5 ps
     - +18.0 ps, +1.5 ps
   * - port registers of ``clk`` from the mean arrival at SS (limit 46.9 ps)
     - 26.0 ps
     - 25.9 ps
     - 26.0 ps
     - 26.0 ps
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
     - 87,209, 74,550
     - 87,353, 74,843
     - 87,353, 74,699
   * - cells added, removed, resized, moved (limit 400; ECO c 0)
     - not applicable
     - 337, 44, 30, 4 (371)
     - 235, 91, 2, 0 (237)
     - 0, 0, 0, 0 (0)
   * - nets rerouted
     - not applicable
     - 708
     - 662
     - 33
   * - tile of 2,048 points (limit 6,000 cycles)
     - 5,438
     - 5,438
     - 5,438
     - 5,438

The base's figures equal r08's, since its layout did not change. ECO a's
setup slack fell from +24.3 ps (r08) to +18.1 ps, on the path from
``u_sampler.candidate_offset[0]`` through the adder of the elected pivot
value.

Own checks and views
--------------------

The own checks of every revision passed: 16 chains shift in each (the
longest 1,276 flip-flops in the base and 1,299 in the ECOs), the four-state
reset check finds no unknown output after reset on the RTL and the final
netlist, the targets check holds the outline, macros, layers and the spare
pool, and the hold cells are 577 at the SRAM inputs and 926 elsewhere in
every revision (limits 2,350 and 1,000). The base's stand-alone constraints
read back within 1.7 ps of sign-off in every mode and corner, every timing
model of the four revisions was within 2 ps of its routed design, or below
it, at 52 port checks, and the spares took 0.078 mW with their share of the
clock buffers (limit 0.2 mW).

.. code-block:: text

   readback: func FF hold slack 1.5 ps, sign-off 1.5 ps, difference +0.0 ps, agrees
   port arcs: the FF model is within 2 ps of the routed design or below it at 52 port checks
   power split: spare cells 0.064 mW, with 0.014 mW of clock buffers for their 49 of 19239 flip-flops 0.078 mW, within 0.2 mW
   hold cells: 926 off the SRAM inputs, within the target of 1000

Not done
--------

- Hold at FF is +1.5 ps in every revision, and 926 of the 1,000 hold
  cells allowed off the SRAM inputs are used.
- ECO a uses 371 of its 400 cells.
- The elected pivot's open findings (design review, DR-18 and DR-20).
- The older weaknesses stand: typical-only SRAM views, the flow's repairs
  on its own extraction, the read-back's scan enable in shift mode, the
  model's hold pessimism, 12 unknown defaults in the equivalence reference
  and 84,000 to 87,000 placed cells against the estimate of 50,000.
