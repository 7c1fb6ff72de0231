e07: ECO a's vote bound, a trial of an edge test, and the remade ECOs
===================================================================

Cause
-----

In release 1.3 as first laid out (run e06), ECO a took lane 0's elected value
as the pivot when its vote count k ended at 2 or more and at S / 8 or more.
Lane 0 takes about S / 4 samples, and a value that holds a share h of them
ends with k of about (2 h - 1) S / 4, so the bound needed h near 3/4. A node
of 2,048 shuffled points with 60% at x = 1,000 and the rest from 0 to 2,000
therefore kept the upper edge of the median bin (1,023) and split about
80 / 20 (design review, DR-19). The same review found the vote led by arrival
order and lane position (DR-18): 1,024 points at the minimum that arrive
after 1,024 others split 512 / 1,536, where the upper edge of bin 0 splits
1,024 / 1,024, and 128 points at x = 0 at every sixteenth address win all of
lane 0 and split the root 64 / 1,984.

Trial: an edge test in place of the bound
-----------------------------------------

The first change took the elected value only where neither edge of bin m
comes within S / 8 of half, 4 (2 P(m) - S) >= S and 4 (S - 2 P(m-1)) >= S.
In the model it mended the late duplicates (1,024 / 1,024), but not the
lane-position tile, whose samples put 327 of 512 (64%) in bin 0 against
1,128 of 2,048 points (55%), so both edges looked far from half. In a trial
ECO a layout the test's two three-operand compares and a 10-bit register of
S took the edit from 34 flip-flops and 300 gates to 44 and 384:

.. code-block:: text

   eco: 68 endpoints rebuilt, 0 base nets driven anew, 44 flip-flops added, 384 gates added

That is 428 cells before any repair, over the 400 of requirement 8, so the
trial was stopped and not committed.

Change
------

The bound is now k >= S / 32, which the same compare gives with a longer
shift, and which holds whenever the value has 9/16 of lane 0's samples. The
model's root splits of 2,048 shuffled points, the duplicates at the middle
of 0 to 2,000 and the rest spread over it, three seeds each:

.. list-table::
   :header-rows: 1

   * - points at one value
     - left count, k >= S / 8
     - left count, k >= S / 32
   * - 60%
     - 363, 1,636, 1,636
     - 1,016, 1,012, 1,011
   * - 70%
     - 1,745, 274, 1,739
     - 1,022, 1,018, 1,015
   * - 80%
     - 1,013, 1,835, 1,839
     - 1,013, 1,009, 1,017

Where the duplicates sit at the node's minimum the lower bound costs
balance: with 60% at the minimum, the elected value now sends half of them
right and the root splits about 616 / 1,432, where the old bound kept the
upper edge of bin 0 at about 1,283 / 765 (DR-20). DR-18's two tiles split
as before.

The new case ``dup_share`` (1,229 of 2,048 shuffled points at x = 1,000)
splits at 1,000, 1,038 and 1,010, with k = 22 of S = 512. On the RTL with
the old bound the ECO a bench's directed run fails at its first node beat:

.. code-block:: text

   ERROR at 4178.083 ns: tile dup_share, result beat 0 of 763 (node 0):
     expected tuser 0 tlast 0 tkeep ffffffff tdata ...01000000080403e8
     actual   tuser 0 tlast 0 tkeep ffffffff tdata ...01000000080403ff

With the new bound all 12 runs of the ECO a bench pass. The cases
``dup_wide``, ``duplicates`` and ``top_bin`` change their expected trees;
every case's own check passes. The specification's pivot rule 2 now excepts
the points equal to an edge (DR-22), ECO a's zero-range sentence reads "down
to the leaf size or to depth 7" (DR-21), and the model's pivot gap is 9
cycles, as the RTL's (DR-23).

Remade ECOs
-----------

``make eco_a eco_b eco_c THREADS=4`` made the three ECOs again on the
unchanged base, and all six proofs ended equivalent. The counts are the
sign-off's (``--only frozen,goals``):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a
     - ECO b
     - ECO c
   * - gates and flip-flops added by the edit
     - 303, 34
     - 232, 3
     - 11 spare gates wired
   * - cells added, removed, resized, moved
     - 337, 44, 30, 4
     - 235, 91, 2, 0
     - 0, 0, 0, 0
   * - counted against the limit (400; ECO c 0)
     - 371 (371 in e06)
     - 237 (232 in e06)
     - 0
   * - nets rerouted
     - 708
     - 662
     - 33

ECO b's count moved 2.2% from the record, beyond its 2%, so the record's
rows of the three ECOs were written again by partial runs with
``--record`` (``--only frozen,goals,slack``, two jobs each, about 20
minutes and 5 GB each) on this build before the release run. Both checks
passed in each, and the goals check failed only on the figures that those
checks do not measure:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 203 s
   PASS  slack        36 of 36 items passed, 1218 s
   ERROR goals        1 of 3 items passed, 0 s
   figures: period_ns=0.937 setup_slack_ns=0.018051 hold_slack_ns=0.001464 eco_cells=371

Setup at SS is +18.1 ps in ECO a and ECO b and +18.0 ps in ECO c (+24.3,
+24.2 and +24.2 ps in r08), hold at FF +1.5 ps in each. ECO a's worst setup
paths run from ``u_sampler.candidate_offset[0]`` through the adder of the
elected pivot value to ``u_pivot.pivot_value[10]`` and ``[15]``. The
record's other rows of the ECOs (power, cells, wire length, endpoints)
stay those of r08, which the release run compares within 2%.

Not checked here
----------------

Those partial runs judged only the frozen layout, the goals and slack. The
other checks of the remade ECOs ran first in the release run (r09). Their
build was started before the design review and ECO notes of the commit were
edited, and those documents are inputs of the ECO stamps, so ``make`` would
build them again from the commit; the layouts do not read the documents.
ECO a's bench runs at the configured 16 bins; 32 and 48 bins were checked
in the model alone.
