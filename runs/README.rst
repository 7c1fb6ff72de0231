Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS (0.63 V,
100 C) with 5% OCV and the setup uncertainty, hold is the worst hold slack at
FF, in ps. Placement rows are timed with ideal clocks and estimated wires.
Cells are standard cells without taps. Runs that decided something have a
record of their own, linked in the first column.

.. list-table::
   :header-rows: 1
   :widths: 10 9 12 8 8 8 9 6 9 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - :doc:`s01 <s01-bins>`
     - 4593aeb
     - synthesis, BINS 16, 32, 48
     - see record
     -
     -
     -
     -
     - 85,737 / 90,525 / 95,462
     - 12,787 um2 cells at 16
   * - :doc:`p01 <p01-first-placement>`
     - 1020fb5
     - placement, BINS 32
     - -39.8
     - -696
     - not timed
     -
     -
     - 96,698 synthesized
     - core 346.1 x 173.1 um
   * - :doc:`p02 <p02-placement-bins16>`
     - 4cda491
     - placement, BINS 16
     - -18.8
     - -113
     - not timed
     -
     -
     - 98,935 placed
     - core 339.12 x 169.56 um, 50% after placement
   * - :doc:`f01 <f01-first-signoff>`
     - 1348350
     - GDS, full sign-off
     - +25.7
     - 0
     - +8.1
     - 0
     - 536 (deck), 0 (router)
     - 105,623 placed
     - die 343.98 x 174.15 um, 52% utilization
   * - :doc:`f02 <f02-second-signoff>`
     - 16e674a
     - GDS, full sign-off, recorded
     - +37.8
     - 0
     - +6.8
     - 0
     - 536 (deck), 0 (router)
     - 105,726 placed
     - die 343.98 x 174.15 um
   * - :doc:`g01 <g01-grid-stacks>`
     - 3df31e0
     - GDS, sign-off drc, routing, grid, ir
     - +19.0 (flow)
     - 0
     - +6.9 (flow)
     - 0
     - 0 (deck), 0 (router)
     - not recorded
     - as f02
   * - :doc:`f03 <f03-signoff-pass>`
     - 14ca344
     - GDS, full sign-off, recorded
     - +19.6
     - 0
     - +6.9
     - 0
     - 0
     - 105,608 placed
     - die 343.98 x 174.15 um, 51.8% utilization
   * - :doc:`f04 <f04-clean-checkout>`
     - 8537bea
     - clean checkout to GDS, ``make signoff``
     - +19.6
     - 0
     - +6.9
     - 0
     - 0
     - 105,608 placed
     - die 343.98 x 174.15 um, 46.07% starting utilization
   * - :doc:`f05 <f05-all-revisions>`
     - 67f9249
     - clean checkout to GDS for all three revisions, ``make signoff``
     - +19.6 (base), +20.9 (ECO a)
     - 0
     - +6.9
     - 0
     - 0
     - 105,608 placed (base)
     - frozen outline
   * - :doc:`e01 <e01-eco-a>`
     - 67f9249
     - ECO a on the f05 base, full sign-off, recorded
     - +20.9
     - 0
     - +6.9
     - 0
     - 0
     - 237 added, resized or moved
     - frozen outline
   * - :doc:`e02 <e02-eco-b>`
     - 67f9249
     - ECO b on the f05 ECO a, GDS; sign-off stopped out of memory
     - +3.0 (flow)
     - 0
     - +6.9 (flow)
     - 0
     - 0
     - 280 added
     - frozen outline
   * - :doc:`e03 <e03-eco-b-signoff>`
     - 67f9249
     - ECO b on the f05 ECO a, full sign-off alone, recorded; failed
       parasitics, power, ir
     - +19.9
     - 0
     - +6.9
     - 0
     - 0
     - 280 added
     - frozen outline
   * - :doc:`e04 <e04-eco-b-power>`
     - 6ef2434
     - ECO b of r01, sign-off power only, recorded
     -
     -
     -
     -
     -
     - 107.93 mW
     - frozen outline
   * - :doc:`h01 <h01-hold-cells>`
     - 67f9249
     - hold cells of the f05 base by cause
     -
     -
     - 6,042 hold cells
     -
     -
     -
     - frozen outline
   * - :doc:`r01 <r01-closing-signoff>`
     - 6ef2434
     - clean checkout to GDS for all three revisions, ``make signoff``
     - +19.6 (base), +20.9 (ECO a), +19.9 (ECO b)
     - 0
     - +6.9 (all three)
     - 0
     - 0 (all three)
     - 105,608 placed (base)
     - frozen outline
   * - :doc:`r02 <r02-release>`
     - bf0df78
     - release 1.0: clean checkout to GDS and views for all three revisions,
       ``make signoff SIGNOFF_FLAGS=--release``
     - +19.6 (base), +20.9 (ECO a), +19.9 (ECO b)
     - 0
     - +6.9 (all three)
     - 0
     - 0 (all three)
     - 105,608 placed (base)
     - frozen outline
   * - :doc:`a01 <a01-power-area>`
     - 60b7d08
     - r02's power, setup buffers and hold cells by cause, read only
     -
     -
     - 6,042 hold cells
     -
     -
     - 105,608 placed, 33.61 mW of standard cells
     - frozen outline
   * - :doc:`l01 <l01-release-1.1-layouts>`
     - working tree of baf2c70
     - release 1.1 trials, synthesis to the repaired routed database
     - 0 (flow's own timing)
     - 0
     - 0 (flow's own timing)
     - 0
     - 0 router markers
     - 74,489 synthesized, about 88,000 placed
     - frozen outline, 43.94% starting utilization
   * - :doc:`r03 <r03-release-1.1-base>`
     - working tree of a48a4a1
     - release 1.1 base, GDS and full sign-off; ECO builds
     - +40.0
     - 0
     - +6.5
     - 0
     - 0
     - 87,768 placed, 26.50 mW of standard cells
     - frozen outline, 43.94%
   * - :doc:`h02 <h02-hold-padding>`
     - 87caf60, trials in a worktree of it
     - hold cells of release 1.1 counted again, traced, and four trials of
       hold repair; sign-off slack and electrical of trials C and D
     - +38.1 (C), +57.9 (D)
     - 0
     - +3.7 (C), +1.2 (D)
     - 0
     - 0 router markers
     - 3,411 hold cells in release 1.1; 1,472 (C), 999 (D)
     - frozen outline
   * - :doc:`r04 <r04-release-1.1>`
     - 8ffdbf2
     - release 1.1: clean checkout to GDS and views for all three revisions,
       ``make signoff SIGNOFF_FLAGS=--release``
     - +40.0 (base), +13.4 (ECO a), +17.0 (ECO b)
     - 0
     - +6.5 (base), +6.1 (ECO a, ECO b)
     - 0
     - 0 (all three)
     - 87,768 placed, 26.50 mW of standard cells (base)
     - frozen outline, 43.94%
   * - :doc:`h03 <h03-hold-missed-only>`
     - b03a4d9, recorded at 08ae0f5
     - route stage pads hold only where it misses: three revisions to GDS,
       sign-off placement, slack, power (and frozen) with ``--record``
     - +38.1 (base), +16.8 (ECO a), +20.2 (ECO b)
     - 0
     - +3.7 (base), +2.5 (ECO a), +3.7 (ECO b)
     - 0
     - 0 router markers
     - 85,829 placed, 977 + 495 hold cells (base)
     - frozen outline
   * - :doc:`r05 <r05-release-1.1.1>`
     - 08ae0f5
     - release 1.1.1: clean checkout to GDS and views for all three
       revisions, ``make signoff SIGNOFF_FLAGS=--release``
     - +38.1 (base), +16.8 (ECO a), +20.2 (ECO b)
     - 0
     - +3.7 (base), +2.5 (ECO a), +3.7 (ECO b)
     - 0
     - 0 (all three)
     - 85,829 placed, 26.44 mW of standard cells, 977 + 495 hold cells (base)
     - frozen outline, 43.94%
   * - :doc:`s02 <s02-spare-pool>`
     - 4c75d81, 36cc50c
     - spare clusters in the base: placement to GDS, targets check, ECO a
       and b made again
     - +24.0 (base, flow's extraction)
     - 0
     - +1.3 (flow)
     - 0
     - 0 router markers
     - 87,350 placed, 1,208 spares, 994 + 448 hold cells (base)
     - frozen outline, 43.94%
   * - :doc:`e05 <e05-eco-c-metal>`
     - c4ae1cd
     - ECO c in the metal and via layers: three edit lists, proofs, frozen
       check
     - -344.2, -204.3, +63.4 at the changed registers (flow)
     - 
     - +77.1 at the changed registers (flow)
     - 0
     - 0 router markers
     - 11 spare gates used, 32 nets rerouted, 0 cells changed
     - base layers kept
   * - :doc:`c01 <c01-tree-with-spares>`
     - 4c75d81 to aa4367d
     - base sign-off (placement, slack, power) missed 26.9 mW; tree stage
       tried on one placement
     - +48.1 (base, first)
     - 0
     - +0.5 (base, first)
     - 0
     - 0
     - 87,350 placed, 27.67 mW of standard cells, then 905 clock buffers
     - frozen outline
   * - :doc:`r06 <r06-release-1.2-layouts>`
     - aa4367d, recorded at e304444
     - four revisions to GDS, partial sign-off with ``--record``
     - +58.1 (base), +27.6 (ECO a), +27.3 (ECO b, ECO c)
     - 0
     - +1.1 (base), +1.9 (ECO a, ECO b), +0.7 (ECO c)
     - 0
     - 0 router markers
     - 84,475 placed, 26.80 mW of standard cells, 811 + 542 hold cells (base)
     - frozen outline, 43.94%
   * - :doc:`m01 <m01-mutant-proofs>`
     - 
     - proofs that mutants 98 and 103 change no output (``make
       mutant-proofs``)
     - 
     - 
     - 
     - 
     - 
     - 103 proved, 98 proved but for one undecided lemma
     - 
   * - :doc:`r07 <r07-release-1.2>`
     - e304444
     - release 1.2: clean checkout to GDS and views for all four
       revisions, ``make signoff SIGNOFF_FLAGS=--release``
     - +58.1 (base), +27.6 (ECO a), +27.3 (ECO b, ECO c)
     - 0
     - +1.1 (base), +1.9 (ECO a, ECO b), +0.7 (ECO c)
     - 0
     - 0 (all four)
     - 84,475 placed, 26.80 mW of standard cells, 811 + 542 hold cells (base)
     - frozen outline, 43.94%
   * - :doc:`c02 <c02-tree-stage-repair>`
     - 50c97f4
     - base to GDS twice, flow as committed and with sizing first at the
       tree stage; partial sign-off (placement, slack, power, clocks)
     - +29.9 (committed), +55.5 (trial)
     - 0
     - +1.5, +3.3
     - 0
     - 0 router markers
     - 86,916 and 84,088 placed; 26.18 and 26.48 mW of standard cells
     - frozen outline
   * - :doc:`e06 <e06-enable-and-pivot-faults>`
     - 1f97fe1
     - two faults mended, tests failing before and passing after; ECO a,
       ECO b and ECO c made again on the 1.3 base, all proofs decided
     - 
     - 
     - 
     - 
     - 0 router markers
     - ECO a 371 cells added, resized or moved (334, 33, 4)
     - 
   * - :doc:`m02 <m02-table-lemma>`
     - 
     - node table lemma split into 17 groups of claims, each proved by
       induction (``make mutant-proofs``, 29 tasks)
     - 
     - 
     - 
     - 
     - 
     - 98 and 103 proved to change no output
     - 
   * - :doc:`r08 <r08-signoff-1.3>`
     - 1f97fe1
     - release 1.3: ``make signoff`` build of a clean checkout to GDS and
       views for all four revisions, then a full sign-off run of each with
       ``--record``
     - +29.9 (base), +24.3 (ECO a), +24.2 (ECO b), +24.2 (ECO c)
     - 0
     - +1.5 (base, ECO a, ECO b), +1.5 (ECO c)
     - 0
     - 0
     - 86,916 placed, 26.18 mW of standard cells, 577 + 926 hold cells (base)
     - frozen outline, 43.96%
   * - :doc:`e07 <e07-vote-bound>`
     - cc8d490
     - ECO a's vote bound S / 8 to S / 32 (an edge test tried and stopped
       at 428 cells); ECO a, ECO b and ECO c made again, partial sign-off
       (frozen, goals, slack) with ``--record``
     - +18.1 (ECO a, ECO b), +18.0 (ECO c)
     - 0
     - +1.5
     - 
     - 0 router markers
     - 371, 237 and 0 ECO cells (ECO a, b, c)
     - 
   * - :doc:`r09 <r09-release-1.3>`
     - e8e04f1
     - release 1.3: one ``make signoff THREADS=4 SIGNOFF_FLAGS=--release``
       of a clean checkout, SIGNOFF PASS with the release bars for all four
       revisions
     - +29.9 (base), +18.1 (ECO a, ECO b), +18.0 (ECO c)
     - 0
     - +1.5 (all four)
     - 0
     - 0
     - 86,916 placed, 26.18 mW of standard cells, 577 + 926 hold cells (base)
     - frozen outline, 43.96%
   * - :doc:`e08 <e08-pivot-trial>`
     - bf5cd20
     - ECO a's split-aware elected pivot (patch in ``runs/``): model and
       ECO a bench, then the ECO edit alone; not laid out
     - not timed
     -
     -
     -
     -
     - 391 to 555 ECO cells before repair in nine trials, over 440 with
       repair where laid out, limit 400
     -
   * - :doc:`e09 <e09-split-aware-pivot>`
     - 6033569
     - ECO a's split-aware pivot in 347 gates and 35 flip-flops; ECO a,
       ECO b and ECO c made again, the ECO fix stage on added cells only
     - +1.7 (ECO a, ECO b, flow), +1.6 (ECO c)
     - 0
     - +1.4
     -
     - 0 router markers
     - 382, 225 and 0 ECO cells (ECO a, b, c)
     -
   * - :doc:`r10 <e09-split-aware-pivot>`
     - 6033569
     - sign-off of each revision in the development build with ``--record``
       (ECO a, ECO b, ECO c), the base at bf5cd20: SIGNOFF PASS for all four
     - +16.5 (ECO a), +16.5 (ECO b), +16.4 (ECO c)
     - 0
     - +1.4 (ECO a), +1.4 (ECO b, ECO c)
     - 0
     - 0
     - 87,286, 87,423 and 87,423 placed (ECO a, b, c)
     - frozen outline
   * - :doc:`r11 <r11-release-1.4>`
     - 4607448
     - ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` of a clean
       checkout: SIGNOFF PASS for all four revisions, own checks and views
       checks passed
     - +29.9 (base), +16.5 (ECO a, ECO b), +16.4 (ECO c)
     - 0
     - +1.5 (base), +1.4 (ECO a, b, c)
     - 0
     - 0
     - 86,916, 87,286, 87,423 and 87,423 placed
     - frozen outline
   * - :doc:`e10 <e10-pivot-mend-trial>`
     - 4607448 and the trial patch
     - model, case generator, ECO a bench and netlist comparison of trial
       pivots, the held-candidate form laid out and proved; release 1.4's
       ECO a laid out with spare gates within 30 and 12 um, to the ECO fix
       stage
     - -496.0 (held candidate), -556.6 and -65.7 (with spares)
     -
     -
     -
     -
     - 553 ECO cells in the smallest whole form (35 flip-flops, 518 gates),
       against 400
     -
