r02: release 1.0, all three revisions and their views from a clean checkout
===========================================================================

Release 1.0 is commit bf0df78. ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` ran at that commit on a clean working tree with an
empty build folder, from 04:19:29. It built all three revisions to GDS, ran
the full sign-off of each with the release bars, one at a time with eight
jobs, and ran the project's own checks of every final netlist and the views
of every revision beside the first run, and the checks of the views beside
the second. The whole command took 3 h 9 min (11,332 s, to 07:28:21) and exited with status 0.

The base's final DEF and fix-stage database, and both ECO revisions' final
DEFs, are byte for byte those of a build of the same flow scripts made
earlier the same day, and the figures below equal those of r01.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/final/kdb.def``
     - 0c8f909af3e5ed72
   * - ``build/fix/kdb.odb``
     - 43719250e1a250be
   * - ``build/eco_a/layout/final/kdb.def``
     - 3cb6c6a8bf098b70
   * - ``build/eco_b/layout/final/kdb.def``
     - a93ad8d21f9150c3

Verdicts
--------

The check lines of each run, as ``make signoff`` printed them, shortened to
the last check of each group and the verdict:

.. code-block:: text

   signoff: kdb with 8 jobs, from 04:29:22
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  structure    7 of 7 items passed, 118 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  placement    4 of 4 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  crossings    5 of 5 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  rtl          6 of 6 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1483 s
   PASS  grid         7 of 7 items passed, 1657 s
   PASS  drc          3 of 3 items passed, 1758 s
   PASS  electrical   13 of 13 items passed, 2119 s
   PASS  parasitics   3 of 3 items passed, 2122 s
   PASS  slack        36 of 36 items passed, 2128 s
   PASS  corners      11 of 11 items passed, 2128 s
   PASS  power        4 of 4 items passed, 2412 s
   PASS  macros       15 of 15 items passed, 3048 s
   PASS  exceptions   3 of 3 items passed, 3279 s
   PASS  constrained  19 of 19 items passed, 3279 s
   PASS  clocks       16 of 16 items passed, 3280 s
   PASS  sdc          21 of 21 items passed, 3280 s
   PASS  ir           2 of 2 items passed, 3417 s
   PASS  routing      6 of 6 items passed, 3707 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: kdb-eco_a with 8 jobs, from 05:31:46
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  frozen       9 of 9 items passed, 540 s
   PASS  slack        36 of 36 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  clocks       16 of 16 items passed, 2863 s
   PASS  power        4 of 4 items passed, 3330 s
   PASS  ir           2 of 2 items passed, 3654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_a: 31 passed; not applicable: antenna, levels, faults
   signoff: kdb-eco_b with 8 jobs, from 06:33:11
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  frozen       9 of 9 items passed, 486 s
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  slack        36 of 36 items passed, 1749 s
   PASS  power        4 of 4 items passed, 2078 s
   PASS  ir           2 of 2 items passed, 2413 s
   PASS  clocks       16 of 16 items passed, 3277 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_b: 31 passed; not applicable: antenna, levels, faults

With ``--release`` nothing may stand open, and ``signoff/pending`` is empty.
The ``rebuilt`` check now judges each revision: the committed pin order
``doc/kdb_pin_order.txt`` equals the one that each revision's finishing
stage wrote.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO a
     - ECO b
   * - scan shift, 16 chains
     - passed, 19,190 flip-flops, longest 1,273
     - passed, 19,191
     - passed, 19,194
   * - inverting chains
     - 0 to 4, 15
     - 0 to 4, 7, 15
     - 0 to 4, 7, 9, 15
   * - four-state reset check, RTL and final netlist
     - no unknown output
     - no unknown output
     - no unknown output
   * - SLVT share of the final cells (limit 32%)
     - 2.0%
     - 2.1%
     - 2.1%
   * - starting utilization (target 46%)
     - 46.07%
     - 46.08%
     - 46.09%
   * - signal layers of the final layout
     - M2 to M7
     - M2 to M7
     - M2 to M7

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
   * - port registers from the mean clock arrival (limit 30 ps)
     - 14.2 ps
     - 14.1 ps
     - 14.0 ps
   * - power, sustained workload
     - 107.91 mW
     - 107.92 mW
     - 107.93 mW
   * - static IR drop on VDD (limit 2%)
     - 0.92%
     - 0.92%
     - 0.92%
   * - DRC markers in the judged 126 of 630 windows, router markers
     - 0, 0
     - 0, 0
     - 0, 0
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

Views
-----

The views of all three revisions were written in under 5 minutes beside the base
run (``build/signoff/views.log``). ``make readback`` then timed each mode at
SS and FF from the base views' netlist, SPEF and stand-alone constraints in
fresh OpenSTA sessions:

.. code-block:: text

   readback: func SS setup slack 19.8 ps, sign-off 19.6 ps, difference +0.2 ps, agrees
   readback: func SS hold slack 25.1 ps, sign-off 25.1 ps, difference -0.0 ps, agrees
   readback: func FF setup slack 148.5 ps, sign-off 148.9 ps, difference -0.5 ps, agrees
   readback: func FF hold slack 6.9 ps, sign-off 6.9 ps, difference -0.0 ps, agrees
   readback: shift SS setup slack 5313.7 ps, sign-off 5313.7 ps, difference -0.0 ps, agrees
   readback: shift SS hold slack 25.1 ps, sign-off 25.1 ps, difference -0.0 ps, agrees
   readback: shift FF setup slack 5595.4 ps, sign-off 5595.4 ps, difference +0.0 ps, agrees
   readback: shift FF hold slack 6.9 ps, sign-off 6.9 ps, difference -0.0 ps, agrees

``make port-arcs`` compared each of the seven timing models with its routed
netlist at 13 ports, under the same clocks, 8 fF loads, 5% derates and zero
external delays. The base revision's SS model, in ps:

.. code-block:: text

   port               dir    check     model    routed      diff
   s_axis_tdata[0]    input  setup     944.0     944.0      +0.0
   s_axis_tdata[0]    input  hold     -105.9    -105.1      -0.8
   s_axis_tdata[255]  input  setup     928.7     928.7      +0.0
   s_axis_tdata[255]  input  hold      -95.4     -94.9      -0.5
   s_axis_tvalid      input  setup     726.6     727.0      -0.4
   s_axis_tvalid      input  hold      -98.7     -93.1      -5.6 pessimistic
   s_axis_tready      output setup     334.7     334.9      -0.2
   s_axis_tready      output hold      501.7     501.8      -0.1
   m_axis_tdata[0]    output setup     487.3     487.8      -0.5
   m_axis_tdata[0]    output hold      345.1     345.3      -0.2
   m_axis_tdata[255]  output setup     475.4     476.1      -0.7
   m_axis_tdata[255]  output hold      350.4     355.1      -4.7 pessimistic
   m_axis_tvalid      output setup     475.1     475.6      -0.5
   m_axis_tvalid      output hold      350.3     350.4      -0.1
   m_axis_tready      input  setup     901.4     901.7      -0.3
   m_axis_tready      input  hold     -124.3    -116.1      -8.2 pessimistic
   apb_paddr[2]       input  setup    4646.0    4646.2      -0.2
   apb_paddr[2]       input  hold       58.7      58.7      +0.0
   apb_psel           input  setup    4589.4    4589.4      +0.0
   apb_psel           input  hold       49.8      49.9      -0.1
   apb_pwdata[0]      input  setup    4912.3    4912.4      -0.1
   apb_pwdata[0]      input  hold       13.4      13.8      -0.4
   apb_prdata[0]      output setup    4771.0    4771.1      -0.1
   apb_prdata[0]      output hold      187.1     187.1      +0.0
   apb_pready         output setup    4641.5    4641.8      -0.3
   apb_pready         output hold      285.2     285.3      -0.1
   port arcs: the SS model is within 2 ps of the routed design or below it at 26 port checks

Over all seven models, no model was more than 2 ps optimistic at any of the 182
port checks. Where a model differed by more than 2 ps it was pessimistic, on
hold only:

.. list-table::
   :header-rows: 1

   * - model
     - port and check
     - model slack
     - routed slack
   * - ``kdb`` SS
     - ``s_axis_tvalid`` hold
     - -98.7 ps
     - -93.1 ps
   * - ``kdb`` SS
     - ``m_axis_tdata[255]`` hold
     - 350.4 ps
     - 355.1 ps
   * - ``kdb`` SS
     - ``m_axis_tready`` hold
     - -124.3 ps
     - -116.1 ps
   * - ``kdb`` TT
     - ``s_axis_tvalid`` hold
     - -79.2 ps
     - -75.6 ps
   * - ``kdb`` TT
     - ``m_axis_tdata[255]`` hold
     - 256.4 ps
     - 259.3 ps
   * - ``kdb`` TT
     - ``m_axis_tready`` hold
     - -100.0 ps
     - -93.1 ps
   * - ``kdb`` FF
     - ``m_axis_tdata[255]`` hold
     - 203.3 ps
     - 205.6 ps
   * - ``kdb`` FF
     - ``m_axis_tready`` hold
     - -86.8 ps
     - -84.0 ps
   * - ``kdb-eco_a`` SS
     - ``s_axis_tvalid`` hold
     - -98.7 ps
     - -93.1 ps
   * - ``kdb-eco_a`` SS
     - ``m_axis_tdata[255]`` hold
     - 350.5 ps
     - 355.2 ps
   * - ``kdb-eco_a`` SS
     - ``m_axis_tready`` hold
     - -124.4 ps
     - -116.1 ps
   * - ``kdb-eco_a`` FF
     - ``m_axis_tdata[255]`` hold
     - 203.3 ps
     - 205.6 ps
   * - ``kdb-eco_a`` FF
     - ``m_axis_tready`` hold
     - -86.8 ps
     - -84.0 ps
   * - ``kdb-eco_b`` SS
     - ``s_axis_tvalid`` hold
     - -98.8 ps
     - -93.2 ps
   * - ``kdb-eco_b`` SS
     - ``m_axis_tdata[255]`` hold
     - 351.0 ps
     - 355.7 ps
   * - ``kdb-eco_b`` SS
     - ``m_axis_tready`` hold
     - -125.0 ps
     - -116.7 ps
   * - ``kdb-eco_b`` FF
     - ``m_axis_tdata[255]`` hold
     - 203.7 ps
     - 206.0 ps
   * - ``kdb-eco_b`` FF
     - ``m_axis_tready`` hold
     - -87.2 ps
     - -84.4 ps
   * - ``kdb-eco_b`` FF
     - ``apb_psel`` hold
     - 16.2 ps
     - 18.3 ps

The cause of the pessimistic hold arcs was not traced. The chip loses at
most 8.3 ps of hold margin at those ports by using a model, and gains none
that the block does not have.

How the views came to agree
---------------------------

The views were brought to agreement on a build of the same layout made
before this run, whose sign-off timing (``--only slack``) gave the same
figures as r02. Each step changed the views only, never the layout.

.. list-table::
   :header-rows: 1

   * - views as written
     - worst setup, func SS
     - worst setup, func FF
     - against sign-off
   * - constraints written as first read, the flow's extraction
     - -1.6 ps
     - not run
     - -21.2 ps at SS
   * - constraints read again after extraction, the flow's extraction
     - +15.8 ps
     - +153.7 ps
     - -3.8 and +4.8 ps
   * - the same constraints on sign-off's own parasitics
     - +21.9 ps
     - +156.7 ps
     - +2.3 and +7.8 ps
   * - register chosen at SS and FF, the layout tool's extraction with the
       kit's via resistances and coupling
     - +16.0 ps
     - not run
     - -3.6 ps at SS
   * - register chosen at SS and FF, the open extraction with the kit's via
       resistances (as released)
     - +19.8 ps
     - +148.5 ps
     - +0.2 and -0.5 ps

The port budgets refer to the register whose clock arrives nearest the mean,
and the constraints choose it when they are read. Written as first read,
before the wires were extracted, they named a register whose clock arrived
272.8 ps after the edge at SS against a mean of 236.5 ps, and the
result-stream input lost 21 ps. The flow's extraction leaves out coupling
and via resistance, and even with both the layout tool's extraction gave the
clock net 5.31 fF against sign-off's 5.72 fF, and the worst setup slack
3.6 ps below sign-off's. The open extraction with the kit's via resistances
gave the same net totals as sign-off's parasitics, so it writes the hand-off
SPEF. Choosing the register with SS and FF both loaded brought the fast
corner within 0.5 ps.

In scan shift, OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1, so the read-back at first left the gated registers
untimed and found the worst shift hold 3.8 ps (SS) and 3.0 ps (FF) better
than sign-off. Holding ``scan_en`` at its 19,206 loads other than the seven
gates' test enables, and taking the gates' enables out of timing, gave the
sign-off figures exactly.

Both checks were seen to fail on a bad input. Constraints with the core
clock's setup uncertainty cut from 28 to 18 ps read back 10.2 ps better than
sign-off and failed. The FF model given in place of the SS one was up to
181.5 ps optimistic at 17 port checks and failed.

Schedule
--------

A sampler read the resident memory of the whole ``make`` process tree every
20 s.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - minutes
     - peak memory
   * - build of all three revisions, with the ECO proofs
     - 04:19
     - 10
     - 2.7 GB
   * - base sign-off, with the own checks and the views beside it
     - 04:29
     - 62
     - 24.0 GB (16.0 GB in the largest process)
   * - ECO a sign-off, with the checks of the views beside it
     - 05:32
     - 61
     - 27.7 GB (18.8 GB in the largest process)
   * - ECO b sign-off
     - 06:33
     - 55
     - 28.5 GB (18.8 GB in the largest process)

The three sign-off runs took 62, 61 and 55 minutes, against 89, 83 and 89 in
r01 with the same jobs and the same layouts. The cause was not looked into.
The memory peaks include the checks that ran beside each run.

The ``make ci`` target of the same commit passed in 10 minutes in a fresh
clone beside the build phase of this run, and ``scripts/bins_throughput.sh``
gave 5,438, 5,409 and 5,419 cycles at 16, 32 and 48 bins.

Not checked
-----------

The ``frozen``, ``antenna``, ``levels`` and ``faults`` checks had nothing to
judge at the base, and ``antenna``, ``levels`` and ``faults`` at the ECOs:
the base configuration freezes no layout, the kit has no antenna rules, no
macro is a hardened block, and no fault is listed. The DRC deck judged 126 of
the die's 630 windows. SRAM views are typical only, so slack, power and IR
figures that involve the macros are estimates. The views' LEF abstract, GDS
and DEF were written but not read back by any check of this run, and the
timing models were compared at 13 of the 703 signal ports.

Weaknesses
----------

None of these fails a target or a check, and each stays listed until it is
mended:

- Two control mutants of 20 survive (18 caught, 90% against 70%), and
  neither changes a port: one makes the sequencer's deepest-node tracker
  take every new child's depth, which is always the deepest so far, and one
  sets the node table's write enable while its chip enable is low.
- The equivalence reference still holds 12 unknown defaults of if/else
  chains that were not proved unreachable, so the proof takes them as free.
- About half of the 6,042 hold cells pad scan paths (run h01).
- Dense tiles of small nodes leave up to 3 idle cycles a node.
- The behaviour of a core reset during the start push is specified for tiles
  of about 36 cycles or more, and no shorter case is tested.
- The assertions' reset guards (``reset_seen`` in the sampler, pivot,
  partition and sequencer) start from an initial value, which cells do not
  hold, so they serve simulation only.
- The four-state reset check of each ECO revision reads the base RTL for its
  RTL half.
- 105,608 cells are placed against the estimate of about 50,000, with
  ``BINS`` at 16, the nearest setting (run s01).
- The SRAM views are typical only, so every slack, power and IR figure that
  involves a macro is an estimate.
- The flow repairs timing on its own extraction, which read the worst setup
  slack at SS 3.6 ps below sign-off's parasitics on this layout, so the
  flow's margins are not sign-off's.
- The timing models are up to 8.3 ps pessimistic on hold at four of the 13
  compared ports, for a cause not traced.
- Plain OpenSTA leaves the gated registers untimed in scan shift with the
  hand-off constraints as written, unless ``scan_en`` is held at its loads
  (integration notes, Views).
- The timing check's single-threaded audit sessions bound each sign-off run
  (55 to 62 minutes here), and r01 found one run keeping only 7 to 9 of the
  machine's 15 cores busy, while two side by side would not fit in memory.
