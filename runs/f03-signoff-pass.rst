f03: full sign-off pass of the base revision
============================================

The layout at 14ca344, with the power grid's stacks kept to eight rows of
cuts (g01), was rebuilt to GDS on four threads and sign-off ran every check
with ``--record`` (4 cores, about 69 minutes).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - f02
     - f03
   * - setup slack at SS
     - +37.8 ps
     - +19.6 ps
   * - hold slack at FF
     - +6.8 ps
     - +6.9 ps
   * - DRC markers (judged)
     - 536
     - 0
   * - static IR drop
     - 0.80%
     - 0.92%
   * - clock skew, port skew
     - not recorded
     - 31.2 ps, 14.2 ps
   * - power on the workload
     - 108.6 mW
     - 107.9 mW
   * - placed cells
     - 105,726
     - 105,608

The setup slack moved from +37.8 to +19.6 ps between two rebuilds that differ
only in the power grid's via arrays, within the run-to-run spread that the
placement shows on the partition's count-and-slot stage. The run was made on
a build folder of its own, not by ``make signoff`` from a clean checkout.
The DRC deck judged 126 of the die's 630 windows, as it does by default. The
SRAM views are typical only, so the figures that involve the macros are
estimates. The RTL is not frozen yet, and the ECO revisions are not built.
