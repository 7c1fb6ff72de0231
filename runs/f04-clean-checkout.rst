f04: base revision from a clean checkout, at RTL freeze
=======================================================

A fresh clone of commit 8537bea, the first with the frozen outline and the
post-route fix stage, was built and judged by ``make signoff`` on four
threads: synthesis to GDS, the full sign-off run, then the scan shift, the
four-state reset check and the targets check on the final netlist. It took
65 minutes in all, nearly all of it in sign-off. The fix stage found
+20.6 ps of setup and +6.9 ps of hold on the extracted routed design and
passed it through unchanged.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  record       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS kdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan: 16 passed, 0 failed
   xcheck: 2 passed, 0 failed
   check: starting utilization 46.07%, target 46%
   check: layout targets met

.. list-table::
   :header-rows: 1

   * - figure
     - f03
     - f04
   * - setup slack at SS
     - +19.6 ps
     - +19.6 ps
   * - hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - hold cells after CTS, after routing
     - not recorded
     - 3,663, 6,042
   * - static IR drop
     - 0.92%
     - 0.92%
   * - power on the workload
     - 107.9 mW
     - 107.9 mW
   * - placed cells
     - 105,608
     - 105,608
   * - ``tile_cycles`` on the final netlist (gate simulation)
     - not recorded
     - 5,438

The layout is the same as f03's, as the ``record`` check shows: every
recorded figure lies within 2% of runs/signoff.csv. The frozen outline comes
from this run: core 339.66 x 169.83 um (57,684 um2), die 343.98 x 174.15 um
(59,904 um2), 46.07% starting utilization. The hold cells are counted by the
flow's name prefix, in the clock tree and routing reports. The SRAM views are
typical only, so the figures that involve the macros are estimates. The DRC
deck judged 126 of the die's 630 windows, as it does by default.
