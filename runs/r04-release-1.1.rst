r04: release 1.1, all three revisions and their views from a clean checkout
===========================================================================

Release 1.1 is commit 8ffdbf2. ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` ran at that commit in a fresh clone with an empty
build folder, from 20:48:08. It built all three revisions to GDS, ran the
full sign-off of each with the release bars, one at a time with eight jobs,
ran the project's own checks of every final netlist and the views of every
revision beside the first run, and the checks of the views beside the
second. The whole command took 2 h 45 min (9,899 s, to 23:33:07) and exited
with status 0. The machine had at most 29.3 GB in use (sampled every
20 s), 30.8 GB while the partial sign-off runs of run h02's trials ran
beside it (20:49 to 21:27), and the largest single process held 20.6 GB.

The layouts are byte for byte those that run r03 judged:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/final/kdb.def``
     - b890d9e805560075
   * - ``build/fix/kdb.odb``
     - 10ef5de6d7db49da
   * - ``build/eco_a/layout/final/kdb.def``
     - 06f33cd0401c4a49
   * - ``build/eco_b/layout/final/kdb.def``
     - 294837f5de21f996

The ECO b layout repeats since commit a3aba15, which runs the ECO netlist
comparison under a fixed string-hash seed. Before it, two runs of the
comparison on the same netlists wrote different edit lists.

A first attempt
---------------

The same command at commit 87caf60, from a clone in another folder, was
stopped after the base's run, at 20:46. That run failed ``record`` alone:
the goal on standard-cell power computes a figure, ``standard_cell_power_mw``,
which had no row in ``runs/signoff.csv``. Its ``lock`` check was not
applicable, since from that folder it found no locked limits to compare.
Commit 8ffdbf2 adds the row (26.4976 mW, equal in that run and in r03),
and this run was started from a clone beside the project's checkout, where
``lock`` compares.

Verdicts
--------

The check lines as ``make signoff`` printed them. For the ECO revisions
only the checks that differ from the base's list, and the verdict:

.. code-block:: text

   signoff: kdb with 8 jobs, from 21:01:19
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  bench        16 of 16 items passed, 63 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  crossings    5 of 5 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 657 s
   PASS  rtl          6 of 6 items passed, 960 s
   PASS  grid         7 of 7 items passed, 1017 s
   PASS  mutants      2 of 2 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  power        4 of 4 items passed, 1569 s
   PASS  macros       15 of 15 items passed, 1778 s
   PASS  parasitics   3 of 3 items passed, 1973 s
   PASS  electrical   13 of 13 items passed, 1974 s
   PASS  slack        36 of 36 items passed, 1980 s
   PASS  corners      11 of 11 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  routing      6 of 6 items passed, 2827 s
   PASS  exceptions   3 of 3 items passed, 2876 s
   PASS  clocks       16 of 16 items passed, 2877 s
   PASS  constrained  19 of 19 items passed, 2878 s
   PASS  sdc          21 of 21 items passed, 2878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: kdb-eco_a with 8 jobs, from 21:49:39
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 394 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_a: 31 passed; not applicable: antenna, levels, faults
   signoff: kdb-eco_b with 8 jobs, from 22:43:45
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 423 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_b: 31 passed; not applicable: antenna, levels, faults
   signoff: done at 23:33:07

With ``--release`` nothing may stand open. ``signoff/pending`` holds one
row of the project's own, the hold cells off the SRAM inputs, which no
check of the command judges.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO a
     - ECO b
   * - scan shift, 16 chains
     - 16 passed
     - 16 passed
     - 16 passed
   * - four-state reset check, own RTL and final netlist
     - 2 passed
     - 2 passed
     - 2 passed
   * - final cells (at most 95,000), SLVT share (at most 32%)
     - 87,768, 2.2%
     - 87,772, 2.3%
     - 87,945, 2.3%
   * - die, core and the 11 macros as frozen with the RTL
     - held
     - held
     - held
   * - starting utilization in the outline frozen at 46.07%
     - 43.94%
     - 43.96%
     - 43.89%
   * - signal layers of the final layout
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - ``make hold-cells``, at the SRAM inputs (at most 2,350) and
       elsewhere (at most 1,000)
     - 1,665, 1,746: fails
     - 1,665, 1,710: fails
     - 1,665, 1,717: fails

``make hold-cells`` is not part of ``make signoff``; it was run on this
build after the sign-off runs, and fails on every revision on the target off
the SRAM inputs, which stays open (run h02 traces it). ``make power-split``
on the base's run reproduced its power to the microwatt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO a
     - ECO b
   * - setup slack at SS (limit 0)
     - +40.0 ps
     - +13.4 ps
     - +17.0 ps
   * - hold slack at FF (limit 0)
     - +6.5 ps
     - +6.1 ps
     - +6.1 ps
   * - port registers from the mean clock arrival, core clock at SS
       (limit 46.9 ps)
     - 37.1 ps
     - 37.1 ps
     - 37.0 ps
   * - power, sustained workload, and its standard-cell part
       (at most 26.9 mW in the base)
     - 100.72 mW, 26.50 mW
     - 100.73 mW, 26.50 mW
     - 100.73 mW, 26.51 mW
   * - static IR drop on VDD (limit 2%)
     - 0.92%
     - 0.92%
     - 0.92%
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, resized or moved (limit 400)
     - not applicable
     - 114 (82 added, 31 resized, 1 moved)
     - 249 (233 added, 14 resized, 2 moved)
   * - tile cycles (limit 6,000)
     - 5,438
     - 5,438
     - 5,438
   * - placed cells (at most 95,000 in the base)
     - 87,768
     - 87,772
     - 87,945

Release 1.0 against release 1.1
-------------------------------

The base revision of each release, from its release run (r02 for 1.0, this
run for 1.1). Power and cells by part are ``make power-split`` on each run
(a01 for 1.0); its parts leave out tie cells. Hold cells by cause are
``make hold-cells`` (a01 for 1.0, h02 and this build for 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r02)
     - release 1.1 (r04)
   * - setup at SS, hold at FF
     - +19.6 ps, +6.9 ps
     - +40.0 ps, +6.5 ps
   * - power: SRAM full-activity figures, SRAM views, standard cells
     - 40.30 + 34.01 + 33.61 = 107.91 mW
     - 40.30 + 33.93 + 26.50 = 100.72 mW
   * - flip-flops
     - 16.23 mW
     - 10.70 mW
   * - clock buffers, clock gates
     - 7.33 mW, 0.03 mW
     - 6.19 mW, 0.73 mW
   * - setup buffers
     - 5.11 mW
     - 1.19 mW
   * - hold buffers
     - 0.51 mW
     - 0.28 mW
   * - port and slew buffers
     - 0.22 mW
     - 3.77 mW
   * - flip-flop output inverters
     - 1.11 mW
     - 0.82 mW
   * - logic
     - 3.08 mW
     - 2.80 mW
   * - synthesized cells, placed cells
     - 86,806, 105,608
     - 74,489, 87,768
   * - placed: flip-flops, clock gates, clock buffers
     - 19,190, 7, 731
     - 19,190, 481, 1,205
   * - placed: setup, hold, port and slew buffers
     - 11,714, 6,042, 853
     - 3,048, 3,411, 5,514
   * - placed: output inverters, logic
     - 12,386, 54,650
     - 9,941, 44,884
   * - hold cells: SRAM inputs, scan paths, functional paths, mixed
     - 2,350, 2,998, 686, 8
     - 1,665, 365, 1,378, 3
   * - clock gates, flip-flops behind an inferred gate
     - 7 (the RTL's), none
     - 481 (474 inferred), 11,420 of 19,190 (59.5%)
   * - starting utilization in the frozen outline
     - 46.07%
     - 43.94%

The flip-flops behind an inferred gate are those that
``scripts/ungated_registers.py`` does not list (7,770 of 19,190 have no
inferred gate). The port and slew buffers grew because the repair after
placement builds the electrical trees, ``scan_en``'s among them, that the
placer's own buffering had built in release 1.0 and counted as setup
buffers there.

Views
-----

The views of all three revisions were written beside the base run.
``make readback`` timed each mode at SS and FF from the base views'
netlist, SPEF and stand-alone constraints in fresh OpenSTA sessions:

.. code-block:: text

   readback: func SS setup slack 40.0 ps, sign-off 40.0 ps, difference +0.0 ps, agrees
   readback: func SS hold slack 25.3 ps, sign-off 25.4 ps, difference -0.1 ps, agrees
   readback: func FF setup slack 167.9 ps, sign-off 167.7 ps, difference +0.1 ps, agrees
   readback: func FF hold slack 6.5 ps, sign-off 6.5 ps, difference +0.0 ps, agrees
   readback: shift SS setup slack 5380.9 ps, sign-off 5381.1 ps, difference -0.1 ps, agrees
   readback: shift SS hold slack 25.3 ps, sign-off 25.4 ps, difference -0.1 ps, agrees
   readback: shift FF setup slack 5627.9 ps, sign-off 5627.9 ps, difference +0.0 ps, agrees
   readback: shift FF hold slack 6.5 ps, sign-off 6.5 ps, difference +0.0 ps, agrees

``make port-arcs`` found each of the seven timing models (base at SS, TT and
FF, each ECO at SS and FF) within 2 ps of its routed netlist or below it at
all 26 port checks.

Not in this release
-------------------

The hold target off the SRAM inputs (1,746 against 1,000) is missed; run
h02 gives its cause and a trial that met it, which needs full runs of all
three revisions before a release.
