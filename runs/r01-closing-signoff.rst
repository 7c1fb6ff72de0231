r01: all three revisions from a clean checkout, one ``make signoff``
====================================================================

``make signoff THREADS=4`` ran at commit 6ef2434 on a clean working tree
with an empty build folder, from 18:30:34. It builds all three revisions to
GDS, then runs the full sign-off of each one at a time with eight jobs, and
the project's own checks of every final netlist beside the first run.

Verdicts
--------

.. code-block:: text

   signoff: kdb with 8 jobs, from 18:44:53
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  drc          3 of 3 items passed, 2530 s
   PASS  slack        36 of 36 items passed, 3030 s
   PASS  power        4 of 4 items passed, 3267 s
   PASS  ir           2 of 2 items passed, 4706 s
   PASS  routing      6 of 6 items passed, 5279 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: kdb-eco_a with 8 jobs, from 20:13:29
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  frozen       9 of 9 items passed, 732 s
   PASS  drc          3 of 3 items passed, 2466 s
   PASS  power        4 of 4 items passed, 2517 s
   PASS  ir           2 of 2 items passed, 3106 s
   PASS  parasitics   3 of 3 items passed, 3131 s
   PASS  slack        36 of 36 items passed, 3135 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: kdb-eco_b with 8 jobs, from 21:36:05
   PASS  equiv        6 of 6 items passed, 563 s
   PASS  frozen       9 of 9 items passed, 724 s
   PASS  power        4 of 4 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  parasitics   3 of 3 items passed, 3251 s
   PASS  slack        36 of 36 items passed, 3257 s
   PASS  ir           2 of 2 items passed, 3432 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on all three final netlists: 16 scan chains
shift in each (longest 1,273 flip-flops), the four-state reset check finds
no unknown control output in the RTL nor in any final netlist, and the
targets check reports SLVT at 2.0%, 2.1% and 2.1% of the cells and starting
utilizations of 46.07%, 46.08% and 46.09% in the frozen outline.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO a
     - ECO b
   * - setup slack at SS (limit 0)
     - +19.6 ps
     - +20.9 ps
     - +19.9 ps
   * - hold slack at FF (limit 0)
     - +6.9 ps
     - +6.9 ps
     - +6.9 ps
   * - power, sustained workload
     - 107.91 mW
     - 107.92 mW
     - 107.93 mW
   * - static IR drop (limit 2%)
     - 0.92%
     - 0.92%
     - 0.92%
   * - DRC markers in the judged 126 of 630 windows
     - 0
     - 0
     - 0
   * - cells added, resized or moved (limit 400)
     - not applicable
     - 237 (182 added, 52 resized, 3 moved)
     - 280 (280 added, 0 resized, 0 moved)
   * - tile cycles (limit 6,000)
     - 5,438
     - 5,438
     - 5,438
   * - placed cells
     - 105,608
     - 105,739
     - 105,953

The base's final DEF and fix-stage database are byte for byte those of run
f05 (commit 67f9249), and so is ECO a's final DEF. The assertion added to the
sequencer since then changed no gate. ECO b's layout differs from f05's only
in the escaped names of its two new bracketed flip-flops and their nets.

Schedule
--------

A sampler read the resident memory of the whole ``make`` process tree every
10 s, sorted by the sign-off check named on each command line.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - minutes
     - peak memory
   * - build of all three revisions, with the ECO proofs
     - 18:30
     - 14
     - 3.0 GB
   * - base sign-off, own checks beside it
     - 18:45
     - 89
     - 24.4 GB (15.9 GB in the main process)
   * - ECO a sign-off
     - 20:13
     - 83
     - 28.1 GB (19.3 GB in the main process)
   * - ECO b sign-off
     - 21:36
     - 89
     - 28.2 GB (19.1 GB in the main process)

In the base run the largest checks were routing (8.0 GB), timing (7.4 GB),
rtl (5.0 GB) and grid (4.4 GB). With eight jobs the three runs held
24.4, 28.1 and 28.2 GB at most, against 27.4 GB for ECO b's run with four jobs
(e03), so the extra jobs raised the peak little. The mutants and drc checks,
which run many small jobs, ended 31 and 42 minutes into the run, against
103 and 102 minutes in e03, and the whole run took 89 minutes against 103.

The run time is bound by the timing check. It runs one timing session per
mode and corner and then an audit session for each slow corner, each on one
thread. In the base run the checks that wait for the audits (clocks, sdc,
constrained, exceptions) ended 31 minutes after the slack, and routing
ended last, at 88 minutes. The machine's load stayed between 7 and 9 of its 15 cores,
which is as busy as one run can keep it. Two runs side by side would keep it
busier but need about 50 GB at their peaks, more than the machine's 47. The
whole ``make signoff`` took 4 h 35 min, within the five hours asked of it.

Hold cells by cause
-------------------

The base's fix-stage database equals that of f05, so the figures of run h01
stand for this run. ``make hold-cells`` follows each hold cell's fan-out
through buffers and inverters to the endpoints that it pads.

.. list-table::
   :header-rows: 1

   * - cause
     - after the clock tree
     - after routing
   * - SRAM inputs
     - 1,818 (49.6%)
     - 2,350 (38.9%)
   * - scan paths
     - 1,586 (43.3%)
     - 2,998 (49.6%)
   * - functional paths
     - 259 (7.1%)
     - 686 (11.4%)
   * - more than one cause
     - 0
     - 8 (0.1%)
   * - total
     - 3,663
     - 6,042

Not checked
-----------

The ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` checks
had nothing to judge at the base: no outline is frozen in its own
configuration, the kit has no antenna rules, no view is listed as rebuilt,
no macro is a hardened block, and no fault is listed. The DRC deck judged
126 of the die's 630 windows. SRAM views are typical only, so slack, power
and IR figures that involve the macros are estimates.
