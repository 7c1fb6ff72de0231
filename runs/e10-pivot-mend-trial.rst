e10: a measured pivot for ECO a, which needs far more than 400 cells
====================================================================

Cause
-----

Release 1.4's ECO a still splits some duplicate-heavy nodes far from half
(design review, DR-24 to DR-28). Its split estimate treats the elected
value as if it held all of bin m, since the value's own share of the
samples is never counted. At a bin width of 1 it judges the next and the
previous value as if their points all went one way, although the
tie-break splits them. With no elected value at that width a preferred
upper edge at the maximum falls to the lower edge, and the vote sees lane 0
alone. Six tiles show the faults. In the four tiles of 2,048 points each
group of addresses (lane 0's sample addresses 16j, the other sample
addresses 16j + 2, 4 and 6, and the rest) holds fixed values in random
order, so that the histogram and the vote depend only on the counts. The
other two are right children of 21 points in tiles of 38.

Rule
----

The trial changes the sampler, the pivot, the sequencer's bin width and
the model (``runs/e10-pivot-mend-trial.patch``; it and the patch of the
fourth form below apply on top of ``eco/eco_a.patch`` as it stands at
commit 4607448 with ``patch -p1``, and neither is part of the build):

- At a bin width of 1 each sample also counts in the bin after its own,
  except lane 0's first sample of the node. A prefix count is then twice
  the split that the value of its bin gives under the tie-break, so the
  base's median and edge rule choose between the two values on either side
  of half by their real splits, and the upper edge may be the maximum. The
  total stays at 1,023 or below. Unit width needs a range of at most
  BINS - 2, so that the second count finds a bin.
- The vote runs over all four lanes, three up for a sample equal to the
  candidate and one down for any other. When the count is zero, lane 0's
  sample becomes the candidate and the other lanes of its row vote on it.
  The samples equal to the candidate since it was taken are counted (E).
- Above unit width the elected value of bin m is taken where even its
  worst split is no farther from half than the preferred edge's. With
  prefix counts x and y at bins m and m - 1 and S samples, its split lies
  between y + E / 2 and x - E / 2, and both bounds pass when
  ``E > 2 |x + y - S|``. E must be at least 2, because a value seen once may be
  the maximum with a single point, which the tie-break would send left
  with all the others.

Results in the model and on the RTL
-----------------------------------

``gen_cases.py`` passes all 53 cases at 16, 32 and 48 bins with the trial
model, the six new ones among them. Each new case checks the split named
below. The release 1.4 model fails each of them at 16 bins, and three of
them at 48 bins, with the splits that the design review gives:

.. list-table::
   :header-rows: 1

   * - case
     - tile
     - release 1.4, 16 bins
     - trial, 16 and 48 bins
   * - ``placed_lane_zero``
     - x = 0 at every address 16j, 1,000 over 3,000 to 4,095, 920 over
       40,000 to 65,535
     - 0: 64 / 1,984
     - 4,095: 1,128 / 920
   * - ``placed_two_values``
     - 1,352 at x = 5 and 696 at 6, lane 0 all 5
     - 6: 1,700 / 348
     - 5: 676 / 1,372
   * - ``placed_four_values``
     - 20, 901, 615 and 512 at x = 0 to 3, lane 0 all 2
     - 1: 471 / 1,577
     - 2: 1,229 / 819
   * - ``placed_wide_bin``
     - 574 at x = 0, 860 over 1 to 127, 614 over 128 to 2,000, lane 0 all 0
     - 0: 287 / 1,761
     - 127: 1,429 / 619 (63: 1,019 / 1,029 at 48 bins)
   * - ``small_maximum``
     - 38 points, a right child of 20 at x = 100 and one unsampled 99
     - 99: 1 / 20
     - 100: 11 / 10
   * - ``small_middle``
     - as above with 19 at 500, 488 and 518
     - 501: 20 / 1
     - 500: 11 / 10

Shuffled 16 times each at 16 and 48 bins, the six tiles of the last
review and the second to fourth tiles above kept at least 35% of the root
on the smaller side, except the two-value tile (33%, the most that any
pivot gives it) and the wide-bin tile at 16 bins (30%, as its bin edge
gives). On 300 random tiles with heavy duplicates (``dup``, 2,048 points)
and 300 small ones of two to five values (``search``), nodes that split
worse than 30% where a value allows 35% were counted against the three
rules (the scripts are not committed):

.. list-table::
   :header-rows: 1

   * - set, bins
     - release 1.3
     - release 1.4
     - trial
   * - ``dup``, 16
     - 1,263
     - 1,210
     - 991
   * - ``search``, 16
     - 398
     - 353
     - 285
   * - ``dup``, 48
     - 1,281
     - 1,225
     - 1,018
   * - ``search``, 48
     - 346
     - 331
     - 257

Most of the trial's remaining cases are nodes of under 64 points, whose
few samples misjudge them. No node of range above zero split one way in
these sets or in the 44,000 small children of the review's one-way search.
On 10 uniform tiles the output streams equal release 1.3's.

On the trial RTL the ECO a bench passed all 16 items, and
``bench_tile_cycles`` stayed 5,438. Each new tile alone in the directed
test failed on the release 1.4 RTL at the node beat of the root or of the
right child, whose low 16 bits hold the split value, and passed on the
trial RTL (the release 1.4 bench with its own cases and the one new tile:
15 of 16 items passed, the directed test failed):

.. code-block:: text

   ERROR at 3851.070 ns: tile placed_lane_zero, result beat 0 of 759 (node 0):
     expected ... tdata ...ffff0000000000000100000008040fff
     actual   ... tdata ...ffff0000000000000100000008040000
   ERROR at 312.021 ns: tile small_maximum, result beat 2 of 17 (node 2):
     expected ... tdata ...03e80064000003e800630c02a04418140064
     actual   ... tdata ...03e80064000003e800630c02a04418140063

Cost
----

The ECO flow's netlist comparison (``make build/eco_a/edits.tcl``) on the
unchanged base gave:

.. list-table::
   :header-rows: 1

   * - form
     - flip-flops
     - gates
   * - release 1.4 ECO a (run e09)
     - 35
     - 347
   * - trial, without the second count
     - 49
     - 600
   * - the same, synthesized for area
     - 49
     - 592
   * - release 1.4's lane 0 vote, E counted over four lanes, the trial's
       value test, without the second count
     - 48
     - 581
   * - candidate held in the pivot register while the node is sampled,
       without the second count
     - 35
     - 438
   * - the same with the lane 0 vote and one value test that reads the
       registered preference
     - 34
     - 422
   * - candidate held in the pivot register, with the second count
       (65,536 patterns, counters' clock gates edited)
     - 35
     - 518

In the first form the vote and E took about 290 gates, the value test 107
and the pivot's value 57, and 162 of the 600 gates were inverters. The
fourth form (``runs/e10-pivot-mend-compare.patch``, with the comparison's
trial options below) drops the four comparators and the candidate
register: while a node is sampled the pivot register holds the candidate,
so that the partition's own compare stage, which the sample rows pass
through, gives each sampled lane's equal flag, and a value that is taken
simply stays in the register. The other lanes of the row in which a
candidate is taken do not vote, so the maximum needs E of 2 or more and
any other value 1. Its model passes the same 53 cases and the same
shuffles, leaves 1,007 and 308 of the nodes counted above at 16 bins
(1,037 and 265 at 48), and split no node one way in the small-child
search. On its RTL the ECO a bench passed 15 of 16 items: the
APB reset run failed once at one sweep position (``STATUS.TILES stays at 0,
expected 1``). The bench reads whether the tile has finished just before it
pulses the APB reset, and when it has not it expects the finish push to
arrive. Here the last beat came 0.3 ns after that read, inside the
4-cycle pulse, and the reset cut the push. The interface page says that a
tile in flight at an APB reset has its status arrive as usual, and gives no
case for a push that meets the pulse, while the bench accepts a cut push
only for a tile that finished before it. Whether the page, the bench or the
RTL is at fault was not settled. The release 1.4 RTL's timing does not
reach this window in the bench.

With the second count the comparison stops as it stands: 60 of the 64
counters' clock gates must take a new enable, and the flow leaves every
clock gate of the layout as it is. The fourth form's patch therefore
carries three trial options of the comparison: ``--gate-enable`` lets a
named register group's gate take a new enable, built where it can as one
AND-OR gate of a new net, another gate's old enable and its own (the
cheapest such net is taken), ``--one-hot`` drives register groups that the
RTL keeps one-hot (the sampler's decoded shift) one-hot in the patterns,
and more patterns make rare enables show. With random words the shifter
rarely gave a low bin, and only 6 of the 60 counter gates were found. So
run, the comparison found all 60 and the pivot register's gate, and the
whole mend came to 35 flip-flops and 518 gates, 553 cells before repair
against the limit of 400. Inverters are 133 of the 438 gates without the
second count.

Laid out with ``make eco_a THREADS=4`` on the unchanged base, this edit
ended EQUIVALENT in both proofs (paired with the base netlist and against
the patched RTL), which checks the trial options on it. It missed setup
at SS by 496.0 ps after the fix stage, on the path from the pivot register
through the partition's comparator of lane 4 into the equal count:

.. code-block:: text

   Startpoint: u_pivot.pivot_value[9]$_DFFE_PP_
   Endpoint: u_sampler.candidate_equal[4]$_DFFE_PP_
    110   444 ^ u_pivot.pivot_value[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    119   913 ^ _126526_/Y (AND5x1_ASAP7_75t_R)
     41  1658 ^ eco_a_424/Y (AO32x1_ASAP7_75t_L)
          -496   slack (VIOLATED)

The comparator takes most of the cycle, so the equal flags would need a
register before the count, and the vote would then act one row late.

The layout holds 1,208 spare cells, of which 9 clusters (36 inverters, 27
NAND, 27 NOR, 9 each of XOR, AND-OR, AOI and OAI, 18 buffers and 9
flip-flops) lie within 15 um of the sampler and pivot. A change built
partly from them would count those as rewired, not added, as ECO c does,
but the flow takes spares only in the metal-only ECO. Placing the last
form's 422 gates at the centre of what each connects to, and giving each
the nearest free spare of its kind, about 59 of them find one within 20 um,
74 within 30 um and 103 within 50 um, mostly inverters. That is not enough
by itself, and a base with more spares in the band would need its own
layout run.

Spares also cost time. A trial stage of the all-layer ECO
(``runs/e10-spare-trial.patch``, which applies to ``flow/eco.tcl`` of commit
4607448) gives a new gate the nearest free spare of its kind within
``ECO_SPARE_REACH`` um. On release 1.4's own ECO a edit (347 gates) it took
66 spares within 30 um, and 26 within 12 um, but the fix stage, which sizes
only added cells, then ended 556.6 ps and 65.7 ps short of setup at SS,
where the same edit without spares closes at 0.0 ps. Spares would have to be
kept off the paths that need the time.

Not done
--------

Only the fourth form was laid out, and it misses setup. The specification and the
ECO page were not changed, since the rule is not built. The 48-bin figures
are the model's. Even the fourth form's edit exceeds the 400 cells that
requirement 8 allows an ECO on the frozen layout, so release 1.4's ECO
revisions stay as run r10 left them, and DR-24 to DR-28 stay open. What
the forms show is where the cells go. The value test (110 gates), the
pivot register's input (64) and the vote and E (about 130) are the largest
parts, and a smaller form of each, spare cells kept off the paths that
need the time, or a base layout with more spares in the band must win the
153 cells by which the mend is over, and its timing must close. The trial
options of the comparison were run only on this form.
