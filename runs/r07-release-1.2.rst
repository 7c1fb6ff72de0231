r07: release 1.2, all four revisions and their views from a clean checkout
==========================================================================

Release 1.2 is commit e304444 (tag ``v1.2``). It adds the spare cell
clusters to the base (runs s02, c01), makes ECO a and ECO b again on it, adds
ECO c in the metal and via layers alone (run e05), and carries the runs
table renewed from those layouts (run r06). ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` ran at that commit in a fresh clone beside the
project's checkout, with an empty build folder, from 07:18:03. It built all
four revisions to GDS, ran the full sign-off of each with the release bars,
one at a time with eight jobs, ran the project's own checks of every
revision and the views of every revision beside the first run, and the
checks of the views and the power split of the spares beside the second.
The whole command took 3 h 19 min (11,968 s, to 10:37:30), within the
5 hours of the target, and exited with status 0. The
machine had at most 30.2 GB in use (sampled every 20 s), and the largest
single process held 20.5 GB. CI of commit 917fec2 ran beside it.

The layouts are byte for byte those that run r06 measured:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``build/fix/kdb.odb``
     - cf4e7e6c330a6a18
   * - ``build/final/kdb.def``
     - fb0769891052e812
   * - ``build/eco_a/layout/final/kdb.def``
     - cb9c38d28ae7efea
   * - ``build/eco_b/layout/final/kdb.def``
     - 3c132d29e7427df5
   * - ``build/eco_c/layout/final/kdb.def``
     - c9b48850e08ee283

The base revision of this release, with its 61 spare clusters highlighted
(the final DEF drawn by ``scripts/picture.py``, reduced to 1,200 pixels):

.. image:: ../doc/images/kdb_final.png
   :width: 600

Verdicts
--------

The check lines as ``make signoff`` printed them. For the ECO revisions
only the checks that differ from the base's list, and the verdict:

.. code-block:: text

   signoff: kdb with 8 jobs, from 07:38:24
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  placement    4 of 4 items passed, 204 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  crossings    5 of 5 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  parasitics   3 of 3 items passed, 1535 s
   PASS  electrical   13 of 13 items passed, 1535 s
   PASS  slack        36 of 36 items passed, 1537 s
   PASS  corners      11 of 11 items passed, 1537 s
   PASS  power        4 of 4 items passed, 1618 s
   PASS  macros       15 of 15 items passed, 2260 s
   PASS  exceptions   3 of 3 items passed, 2305 s
   PASS  clocks       16 of 16 items passed, 2306 s
   PASS  constrained  19 of 19 items passed, 2306 s
   PASS  sdc          21 of 21 items passed, 2306 s
   PASS  ir           2 of 2 items passed, 2469 s
   PASS  routing      6 of 6 items passed, 2531 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: kdb-eco_a with 8 jobs, from 08:20:54
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 337 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_a: 31 passed; not applicable: antenna, levels, faults
   signoff: kdb-eco_b with 8 jobs, from 09:02:29
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 373 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_b: 31 passed; not applicable: antenna, levels, faults
   signoff: kdb-eco_c with 8 jobs, from 09:51:40
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 459 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kdb-eco_c: 31 passed; not applicable: antenna, levels, faults
   signoff: done at 10:37:30

``signoff/pending`` is empty at this commit. ``mutants`` passes with the
same two control mutants surviving (98 and 103), which run m01 takes up.

ECO c
-----

ECO c's edit (``eco/eco_c.tcl``, run e05) took 11 spare gates: 5 NAND2, 3
NOR2 and a buffer by the node counter, and one AO22 by each entry of the
drain's output buffer, and rewired the two entries' AND3s. Its ``frozen``
check kept the base layers (every cell and fill cell in its place with its
master), pins, pin order, outline and clock tree, and M8, V8 and M9, with
no cell added, removed, resized or moved and 33 nets rerouted. Comparing
the final DEFs of ECO b and ECO c of this run net by net gives the same 33
nets (11 of them the new outputs of the spares), whose wires changed on M2
to M7 with their pin access on M1, and vias V1 to V6. The COMPONENTS and
SPECIALNETS sections of the two DEFs are equal. Both proofs of ``make
eco_c`` were decided equivalent, the paired one against ECO c's synthesis
and the other against the RTL patched by ECO a, b and c.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO a
     - ECO b
     - ECO c
   * - scan shift, 16 chains
     - 16 passed
     - 16 passed
     - 16 passed
     - 16 passed
   * - four-state reset check, own RTL and final netlist
     - 2 passed
     - 2 passed
     - 2 passed
     - 2 passed
   * - final cells (at most 95,000), SLVT share (at most 32%)
     - 84,475, 2.9%
     - 84,513, 2.9%
     - 84,680, 2.9%
     - 84,680, 2.9%
   * - die, core and the 11 macros as frozen with the RTL
     - held
     - held
     - held
     - held
   * - starting utilization in the outline frozen at 46.07%
     - 43.94%
     - 43.96%
     - 43.89%
     - 43.95%
   * - signal layers of the final layout
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - spare pool: clusters, cells, share of the cell area, farthest cell
     - 61, 1,208, 0.79%, 27.2 um
     - same
     - same
     - same, 11 spare gates in use
   * - unused spares tied and unloaded, spare flip-flops on their chains
     - held
     - held
     - held
     - held
   * - ``make hold-cells``, at the SRAM inputs (at most 2,350) and
       elsewhere (at most 1,000)
     - 811, 542
     - 811, 542
     - 811, 542
     - 811, 542

The power split of the base's run, beside the second run, gave the spares
0.065 mW, and 0.080 mW with their flip-flops' share of the clock buffers,
within 0.2 mW. The chains that return the inverse of the data shifted in
(odd length) are 9 to 15 in the base, 6 and 9 to 15 in ECO a, and 6 and 10
to 15 in ECO b and ECO c.

Views
-----

``make views`` wrote the views of all four revisions beside the first run.
The read-back of the base's constraints agreed with the sign-off report in
every mode and corner, and every timing model was within 2 ps of its routed
design, or below it, at the 52 port checks:

.. code-block:: text

   readback: func SS setup slack 58.1 ps, sign-off 58.1 ps, difference -0.0 ps, agrees
   readback: func FF hold slack 1.5 ps, sign-off 1.1 ps, difference +0.4 ps, agrees
   readback: shift FF hold slack 1.5 ps, sign-off 1.1 ps, difference +0.4 ps, agrees
   port arcs: the SS model is within 2 ps of the routed design or below it at 52 port checks
   port-arcs: kdb-eco_c at FF
   port arcs: the FF model is within 2 ps of the routed design or below it at 52 port checks

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (r07)
     - limit
     - base
     - ECO a
     - ECO b
     - ECO c
   * - setup at SS, hold at FF
     - 0 ps
     - +58.1 ps, +1.1 ps
     - +27.6 ps, +1.9 ps
     - +27.3 ps, +1.9 ps
     - +27.3 ps, +0.7 ps
   * - port registers from the mean clock arrival (SS)
     - 46.9 ps
     - 25.9 ps
     - 25.8 ps
     - 25.9 ps
     - 25.9 ps
   * - static IR drop, VDD and VSS
     - 2%
     - 0.86%, 0.64%
     - 0.86%, 0.64%
     - 0.86%, 0.64%
     - 0.86%, 0.64%
   * - power on the workload (standard cells)
     - 26.9 mW (base)
     - 101.03 mW (26.80)
     - 101.03 mW (26.81)
     - 101.04 mW (26.81)
     - 101.04 mW (26.81)
   * - cells added, resized, moved
     - 400; ECO c 0
     -
     - 82, 31, 3 (116)
     - 228, 4, 0 (232)
     - 0, 0, 0 (0)
   * - cells removed, nets rerouted
     -
     -
     - 44, 280
     - 61, 692
     - 0, 33
   * - DRC markers, LVS
     - clean
     - 0, passed
     - 0, passed
     - 0, passed
     - 0, passed
   * - tile of 2,048 points
     - 6,000 cycles
     - 5,438
     - 5,438
     - 5,438
     - 5,438

The tables of 1.1.1 against 1.2 (cells, spares, power by part) are in run
r06, whose layouts these are.

Not checked
-----------

- The IR analysis feeds each rail at its pins with an ideal supply, so the
  chip's own grid is not in the drop.
- The DRC deck ran on the sign-off's judged windows only, as in every
  release.
- The LEF abstract, the GDS and the DEF of the views were not read back.
- Hold repair with spare cells was not exercised, because ECO c needed none.

Weaknesses
----------

None of these fails a target or a check, and each stays listed until it is
mended:

- Hold at FF has 1.1 ps of slack in the base, 1.9 ps in ECO a and ECO b and
  0.7 ps in ECO c, against 3.7 ps in release 1.1.1. The block is signed off
  alone; flat timing in the chip can read hold inside it a few ps worse
  (integration notes, Port budgets).
- Standard-cell power is 26.80 mW against the target of 26.9 mW, 0.10 mW
  of margin.
- The clock tree builder moved from one tree to another on small placement
  changes (run c01). The bounded leaves were tried on one placement, so a
  later base change must be judged again by the power goal.
- Mutant 98 survives. Reasoning and a proof under one lemma show that it
  changes no output, but the lemma's own proof is undecided (run m01).
  Mutant 103 is proved to change no output and still counts as a survivor
  in the check.
- ECO c's edit list is written for the netlist structure of ECO b's
  database and stops if that structure differs.
- The equivalence reference still holds 12 unknown defaults of if/else
  chains that were not proved unreachable, so the proof takes them as free
  (listed in the specification).
- 84,475 cells are placed against the estimate of about 50,000, with
  ``BINS`` at 16, the nearest setting (run s01).
- The SRAM views are typical only, so every slack, power and IR figure that
  involves a macro is an estimate.
- The flow repairs timing on its own extraction, so its margins are not
  sign-off's.
- In scan shift the read-back holds ``scan_en`` at its loads, because
  OpenSTA passes no clock edge through a clock gate whose test enable is
  held at 1.
- The timing models were found up to 10.5 ps pessimistic on hold at outputs
  behind gates with two inputs on one signal, and up to 5.2 ps at APB
  inputs for a cause not traced (release 1.1.1, integration notes).
- The paired ECO proof reads clock gates as enables of their flip-flops; the
  proof of each ECO's final netlist against its patched RTL does not.
