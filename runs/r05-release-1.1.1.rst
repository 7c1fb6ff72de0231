r05: release 1.1.1, all three revisions and their views from a clean checkout
=============================================================================

Release 1.1.1 is commit 08ae0f5. It is release 1.1 (commit 8ffdbf2, run
r04) with the route stage's hold repair limited to the endpoints that miss
its margin (run h03), the runs table renewed from those layouts, and the
hold cell count among the own checks of ``make signoff``. ``make signoff
THREADS=4 SIGNOFF_FLAGS=--release`` ran at that commit in a fresh clone
beside the project's checkout, with an empty build folder, from 00:36:21.
It built all three revisions to GDS, ran the full sign-off of each with the
release bars, one at a time with eight jobs, ran the project's own checks
of every revision and the views of every revision beside the first run, and
the checks of the views beside the second. The whole command took
2 h 42 min (9,708 s, to 03:18:09) and exited with status 0. The machine had
at most 30.0 GB in use (sampled every 20 s, at 01:50, while the all-port
model comparison below ran beside it), and the largest single process held
19.4 GB. CI of the same commit also ran beside it, from 00:37.

The layouts are byte for byte those that run h03 built and measured:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/fix/kdb.odb``
     - 6898293f7c68eeef
   * - ``build/final/kdb.def``
     - a734aa845b75dfb7
   * - ``build/eco_a/layout/final/kdb.def``
     - ce5d9f35814c7a95
   * - ``build/eco_b/layout/final/kdb.def``
     - 691a3a89cd37be5f

Verdicts
--------

The check lines as ``make signoff`` printed them. For the ECO revisions
only the checks that differ from the base's list, and the verdict:

.. code-block:: text

   signoff: kdb with 8 jobs, from 00:49:59
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  bench        16 of 16 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  rtl          6 of 6 items passed, 1028 s
   PASS  grid         7 of 7 items passed, 1036 s
   PASS  crossings    5 of 5 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1462 s
   PASS  electrical   13 of 13 items passed, 1576 s
   PASS  parasitics   3 of 3 items passed, 1578 s
   PASS  slack        36 of 36 items passed, 1582 s
   PASS  corners      11 of 11 items passed, 1582 s
   PASS  power        4 of 4 items passed, 2048 s
   PASS  macros       15 of 15 items passed, 2571 s
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  exceptions   3 of 3 items passed, 2831 s
   PASS  constrained  19 of 19 items passed, 2832 s
   PASS  clocks       16 of 16 items passed, 2832 s
   PASS  sdc          21 of 21 items passed, 2833 s
   PASS  routing      6 of 6 items passed, 3036 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: kdb-eco_a with 8 jobs, from 01:40:59
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 449 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_a: 31 passed; not applicable: antenna, levels, faults
   signoff: kdb-eco_b with 8 jobs, from 02:29:49
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 398 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_b: 31 passed; not applicable: antenna, levels, faults
   signoff: done at 03:18:09

``signoff/pending`` is empty at this commit. ``mutants`` passes with the
same two control mutants surviving as in r04 (98 in the sequencer's deepest
level, 103 in ``node_we``), which stay listed as open weaknesses.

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
     - 85,829, 2.3%
     - 85,855, 2.3%
     - 86,022, 2.3%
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
     - 977, 495
     - 977, 481
     - 977, 481

``make power-split`` on the base's run reproduced its power to the
microwatt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO a
     - ECO b
   * - setup slack at SS (limit 0)
     - +38.1 ps
     - +16.8 ps
     - +20.2 ps
   * - hold slack at FF (limit 0)
     - +3.7 ps
     - +2.5 ps
     - +3.7 ps
   * - port registers from the mean clock arrival, core clock at SS
       (limit 46.9 ps)
     - 34.4 ps
     - 34.5 ps
     - 34.5 ps
   * - power, sustained workload, and its standard-cell part
       (at most 26.9 mW in the base)
     - 100.67 mW, 26.44 mW
     - 100.67 mW, 26.45 mW
     - 100.68 mW, 26.45 mW
   * - static IR drop on VDD, VSS (limit 2%)
     - 0.92%, 0.66%
     - 0.92%, 0.66%
     - 0.92%, 0.66%
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, resized or moved (limit 400)
     - not applicable
     - 116 (82 added, 33 resized, 1 moved)
     - 235 (227 added, 8 resized, 0 moved)
   * - tile cycles (limit 6,000)
     - 5,438
     - 5,438
     - 5,438
   * - placed cells (at most 95,000 in the base)
     - 85,829
     - 85,855
     - 86,022

Release 1.0, release 1.1 and release 1.1.1
------------------------------------------

The base revision of each release, from its release run. Power and cells
by part are ``make power-split`` on each run (a01 for 1.0); its parts leave
out tie cells. Hold cells by cause are ``make hold-cells`` (a01 for 1.0, h02
for 1.1, this run for 1.1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r02)
     - release 1.1 (r04)
     - release 1.1.1 (r05)
   * - setup at SS, hold at FF
     - +19.6 ps, +6.9 ps
     - +40.0 ps, +6.5 ps
     - +38.1 ps, +3.7 ps
   * - power: SRAM full-activity figures, SRAM views, standard cells
     - 40.30 + 34.01 + 33.61 = 107.91 mW
     - 40.30 + 33.93 + 26.50 = 100.72 mW
     - 40.30 + 33.93 + 26.44 = 100.67 mW
   * - flip-flops
     - 16.23 mW
     - 10.70 mW
     - 10.70 mW
   * - clock buffers, clock gates
     - 7.33 mW, 0.03 mW
     - 6.19 mW, 0.73 mW
     - 6.19 mW, 0.74 mW
   * - setup buffers
     - 5.11 mW
     - 1.19 mW
     - 1.20 mW
   * - hold buffers
     - 0.51 mW
     - 0.28 mW
     - 0.21 mW
   * - port and slew buffers
     - 0.22 mW
     - 3.77 mW
     - 3.77 mW
   * - flip-flop output inverters
     - 1.11 mW
     - 0.82 mW
     - 0.83 mW
   * - logic
     - 3.08 mW
     - 2.80 mW
     - 2.81 mW
   * - synthesized cells, placed cells
     - 86,806, 105,608
     - 74,489, 87,768
     - 74,489, 85,829
   * - placed: flip-flops, clock gates, clock buffers
     - 19,190, 7, 731
     - 19,190, 481, 1,205
     - 19,190, 481, 1,205
   * - placed: setup, hold, port and slew buffers
     - 11,714, 6,042, 853
     - 3,048, 3,411, 5,514
     - 3,048, 1,472, 5,514
   * - placed: output inverters, logic
     - 12,386, 54,650
     - 9,941, 44,884
     - 9,948, 44,877
   * - hold cells: SRAM inputs, scan paths, functional paths, mixed
     - 2,350, 2,998, 686, 8
     - 1,665, 365, 1,378, 3
     - 977, 78, 417, 0
   * - clock gates, flip-flops behind an inferred gate
     - 7 (the RTL's), none
     - 481 (474 inferred), 11,420 of 19,190 (59.5%)
     - the same
   * - starting utilization in the frozen outline
     - 46.07%
     - 43.94%
     - 43.94%
   * - port registers from the mean clock arrival, SS
     - 14.2 ps
     - 37.1 ps
     - 34.4 ps

Synthesis, placement and the clock tree are those of release 1.1, so the
clock gates, flip-flops and clock buffers are unchanged. The route stage
inserted 12 hold cells where release 1.1's inserted 1,953, and seven cells
moved between the logic and the output inverters. The port register skew
fell by 2.7 ps, although the tree stage's database is release 1.1's; the
clock nets are routed again in the route stage, and the difference was not
traced further.

Views
-----

The views of all three revisions were written beside the base run.
``make readback`` timed each mode at SS and FF from the base views'
netlist, SPEF and stand-alone constraints in fresh OpenSTA sessions:

.. code-block:: text

   readback: func SS setup slack 38.1 ps, sign-off 38.1 ps, difference +0.0 ps, agrees
   readback: func SS hold slack 15.6 ps, sign-off 15.6 ps, difference -0.0 ps, agrees
   readback: func FF setup slack 180.0 ps, sign-off 179.3 ps, difference +0.7 ps, agrees
   readback: func FF hold slack 3.6 ps, sign-off 3.7 ps, difference -0.1 ps, agrees
   readback: shift SS setup slack 5375.9 ps, sign-off 5376.0 ps, difference -0.1 ps, agrees
   readback: shift SS hold slack 15.6 ps, sign-off 15.6 ps, difference -0.0 ps, agrees
   readback: shift FF setup slack 5625.9 ps, sign-off 5625.9 ps, difference -0.0 ps, agrees
   readback: shift FF hold slack 3.6 ps, sign-off 3.7 ps, difference -0.1 ps, agrees

``make port-arcs`` of the release commit found each of the seven timing
models (base at SS, TT and FF, each ECO at SS and FF) within 2 ps of its
routed netlist or below it at all 26 port checks, taking the worse edge at
each of its 13 ports.

Beside the run, ``make port-arcs ARCS_PORTS=all`` at commit 0eada19, which
times each edge apart and takes all 666 stream and APB ports, read copies of
this run's views. Every one of the seven models was within 2 ps of its
routed netlist or below it at all 2,432 port checks that have a path, and
none gave more than 0.1 ps more slack. 232 checks have no path on either
side, at the 58 input bits that no register reads. The worst pessimism is
10.5 ps at the rising hold of ``m_axis_tdata[252]`` in the SS model, an
output behind a gate with two inputs on one signal. The integration notes
give the worst cases of each corner.

Not checked
-----------

The ``frozen``, ``antenna``, ``levels`` and ``faults`` checks had nothing to
judge at the base, and ``antenna``, ``levels`` and ``faults`` at the ECOs.
The DRC deck judged 126 of the die's 630 windows. The views' LEF abstract,
GDS and DEF were written but not read back by any check of this run.

Weaknesses
----------

None of these fails a target or a check, and each stays listed until it is
mended:

- Hold at FF has 3.7 ps of slack in the base, 2.5 ps in ECO a and
  3.7 ps in ECO b, against 6.5 ps in release 1.1, because the route
  stage no longer pads endpoints that meet its margin. The block is signed
  off alone; flat timing in the chip, with other parasitics at the block's
  edge, can read hold inside it a few ps worse.
- Two control mutants survive, 98 and 103, and neither changes a port.
- The equivalence reference still holds 12 unknown defaults of if/else
  chains that were not proved unreachable, so the proof takes them as free
  (listed in the specification).
- The ``clk`` port registers are clocked within 34.4 ps of the mean
  arrival, inside the limit of 46.9 ps but more than release 1.0's 14.2 ps.
- 85,829 cells are placed against the estimate of about 50,000, with
  ``BINS`` at 16, the nearest setting (run s01).
- The SRAM views are typical only, so every slack, power and IR figure that
  involves a macro is an estimate.
- The flow repairs timing on its own extraction, so its margins are not
  sign-off's.
- In scan shift the read-back holds ``scan_en`` at its loads, because
  OpenSTA passes no clock edge through a clock gate whose test enable is
  held at 1.
- The timing models are up to 10.5 ps pessimistic on hold at outputs behind
  gates with two inputs on one signal, and up to 5.2 ps at APB inputs for a
  cause not traced.
- The paired ECO proof reads clock gates as enables of their flip-flops; the
  proof of each ECO's final netlist against its patched RTL does not.
