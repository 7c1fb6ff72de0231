r08: release 1.3 signed off revision by revision on a clean-checkout build
========================================================================

Runs
----

``make signoff THREADS=4 SIGNOFF_FLAGS="--release --record"`` of a clean
checkout of commit 1f97fe1 built all four revisions to GDS and views from
19:53 to 20:22 (about 29 minutes, beside a CI run), and its first sign-off
run stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars refuse ``--record``, and the layouts of release 1.3 move
the record's main figures beyond its 2% (the base's setup slack by 28 ps,
ECO a's cell count from 116 to 371), so the record had to be written first.
Four partial runs with ``--record`` side by side, three jobs each, then
filled the machine's 47 GB from 20:34 on and were lost with the session's
shell. Each revision was then signed off on the same build by a full run
of its own, one at a time with 8 jobs:

.. code-block:: text

   signoff run signoff/REVISION.toml -j 8 -D build=build --out build/signoff/REVISION --record

with the own checks beside the first run and the views checks after it.
The machine's memory in use peaked at 30.9 GB.

.. code-block:: text

   SIGNOFF PASS kdb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS kdb-eco_a: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kdb-eco_b: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kdb-eco_c: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not compared in a run that writes it. Every other check of every revision passed.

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
     - +24.3 ps, +1.5 ps
     - +24.2 ps, +1.5 ps
     - +24.2 ps, +1.5 ps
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
   * - static IR drop, VDD and VSS (limit 2%)
     - 0.85%, 0.79%
     - 0.85%, 0.79%
     - 0.85%, 0.79%
     - 0.85%, 0.79%
   * - placed cells, synthesized cells
     - 86,916, 74,529
     - 87,207, 74,464
     - 87,341, 74,754
     - 87,341, 74,692
   * - cells added, removed, resized, moved
     - not applicable
     - 334, 43, 33, 4
     - 229, 95, 3, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - not applicable
     - 688
     - 670
     - 33
   * - sign-off run time, largest process
     - 47:51.92, 17.0 GB
     - 53:49.92, 18.8 GB
     - 45:34.47, 20.2 GB
     - 47:09.23, 20.2 GB

The base DEF of this build equals, byte for byte, the one built at
8 threads in the working tree, on which run c02 measured the same setup,
hold and power figures.

Own checks and views
--------------------

The own checks of every revision passed: 16 chains shift in each, the
four-state reset check finds no unknown output after reset on the RTL and
the final netlist, the targets check holds the outline, macros, layers and
the spare pool (61 clusters, 1,208 cells, 0.79% of the cell area; 11 spare
gates in use in ECO c), and the hold cells are 577 at the SRAM inputs and
926 elsewhere (limits 2,350 and 1,000). The read-back of the base's
stand-alone constraints agreed with the sign-off report within 1.7 ps in
every mode and corner, every timing model of the four revisions was within
2 ps of its routed design, or below it, at the 52 port checks of
``make port-arcs``, and ``make power-split`` gave the spares 0.064 mW, and
0.078 mW with their share of the clock buffers (limit 0.2 mW).

Not done
--------

- The one ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` of a clean
  checkout that the requirements ask for has not run on the commit that
  holds this record. It judges the same layouts, since the record is no
  input of the build.
- Hold at FF is +1.5 ps in the base and as the table gives in the ECOs, and
  926 of the 1,000 hold cells allowed off the SRAM inputs are used (542 in
  release 1.2).
- ECO a uses 371 of its 400 cells.
- The older weaknesses stand: typical-only SRAM views, the flow's repairs
  on its own extraction, the read-back's scan enable in shift mode, the
  model's hold pessimism, 12 unknown defaults in the equivalence reference
  and 84,000 to 87,000 placed cells against the estimate of 50,000.
