e08: a split-aware elected pivot for ECO a, measured and not built
==================================================================

Cause
-----

Release 1.3's ECO a, and so ECO b and ECO c, pick a node's pivot in two
ways that can split a duplicate-heavy node far from half (design review,
DR-18 and DR-20).

- The sampler elects a value by majority vote over lane 0's samples. A
  majority vote finds only a value that holds more than half of them, so a
  value that fills the median bin with half the node or less is not
  elected, and the node splits at a bin edge that its duplicates never
  equal. A value placed at every lane-0 sample address is elected with 6%
  of the points.
- The pivot takes the elected value whenever it lies in bin m, and at a
  bin width of 1 it takes bin m's own value. Neither looks at the split
  that follows. Where the value is the node's minimum or maximum, the
  tie-break sends half of its points to the far side.

Six tiles of 2,048 points (y = z = 0, leaf size 16) show both. The
release figures are the release model's root splits, which the RTL
matches beat for beat:

.. list-table::
   :header-rows: 1

   * - case
     - points
     - release 1.3, 16 bins
     - release 1.3, 48 bins
     - trial, 16 bins
     - trial, 48 bins
   * - ``dup_half``
     - 1,024 at x = 1,000, 512 over 0 to 999, 512 over 1,001 to 2,000,
       shuffled
     - 1,023: 1,543 / 505
     - 959: 489 / 1,559
     - 1,000: 1,024 / 1,024
     - 1,000: 1,024 / 1,024
   * - ``late_minimum``
     - 1,024 over 30,000 to 65,535, then 1,024 at x = 0
     - 0: 512 / 1,536
     - 0: 512 / 1,536
     - 4,095: 1,024 / 1,024
     - 2,047: 1,024 / 1,024
   * - ``dup_minimum``
     - 1,229 at x = 0, 819 over 1 to 2,000, shuffled
     - 0: 615 / 1,433
     - 0: 615 / 1,433
     - 127: 1,276 / 772
     - 63: 1,259 / 789
   * - ``dup_maximum``
     - 1,229 at x = 2,000, 819 over 0 to 1,999, shuffled
     - 2,000: 1,434 / 614
     - 2,000: 1,434 / 614
     - 1,919: 783 / 1,265
     - 1,983: 814 / 1,234
   * - ``dup_unit``
     - 1,150 at x = 5, 898 over 6 to 9, shuffled
     - 5: 575 / 1,473
     - 5: 575 / 1,473
     - 6: 1,269 / 779
     - 6: 1,269 / 779
   * - ``lane_zero``
     - x = 0 at every address 16j, the rest shuffled: 1,000 over 3,000 to
       4,095, 920 over 40,000 to 65,535
     - 0: 64 / 1,984
     - 4,095: 1,128 / 920
     - 4,095: 1,128 / 920
     - 4,095: 1,128 / 920

Each cell gives the pivot and the root's left and right counts. Each case
checks that the root splits on x with at least 717 points (35%) on its
smaller side, plus the pivot or left count named in its own check. With
the release model 11 of the 12 checks fail; ``lane_zero`` at 48 bins
passes.

Trial change
------------

The change is kept as ``runs/e08-pivot-trial.patch`` (trial 3 below),
which applies on top of ``eco/eco_a.patch`` as it stands at commit bf5cd20
(``patch -p1``), and ``runs/e08-pivot-trial8.patch`` (trial 8) applies the
same way. Neither is part of the build. Run e09 took trial 8's rule into
ECO a. It changes the sampler, the pivot,
the model, the case generator and the directed test's list:

- The vote adds three for a sample equal to the candidate and takes one
  for any other, so a value with more than a quarter of lane 0's samples
  keeps its place. Two votes are enough, and the bound of S / 32 is
  dropped.
- The pivot estimates the elected value's split at the middle of P(m) and
  P(m + 1) and takes the value when that estimate is nearer half than the
  preferred edge, which holds when the preferred edge misses half by more
  than a quarter of bin m's samples, or when the preferred edge is not
  legal.
- At a bin width of 1 the value is bin m's own, the edges lie one value
  either side of it, and an edge must lie strictly between the minimum and
  the maximum, because the tie-break would split the points equal to
  either.

``gen_cases.py`` passed all 47 cases at 16, 32 and 48 bins with the trial
model. The case ``tie_maximum`` changes its check from pivot 9 (1,448 /
600) to pivot 8 (800 / 1,248). The model's 20 uniform tiles give the same
leaf sizes as release 1.3 (``kdb_model.py --stats``, mean 16.31, largest
43), because no value repeats there. On the trial RTL the ECO a bench
passed all 12 runs:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   figures: bench_tile_cycles=5438

The release 1.3 RTL failed each of the six cases alone in the directed
test, at the root's node beat, whose low 16 bits hold the split value
(1,023 for 1,000 in ``dup_half``, 0 for 4,095 in ``late_minimum``):

.. code-block:: text

   ERROR at 4229.618 ns: tile dup_half, result beat 0 of 765 (node 0):
     expected ... tdata ...07d000000000000001000000080403e8
     actual   ... tdata ...07d000000000000001000000080403ff
   ERROR at 4039.407 ns: tile late_minimum, result beat 0 of 761 (node 0):
     expected ... tdata ...ffff0000000000000100000008040fff
     actual   ... tdata ...ffff0000000000000100000008040000

With all cases it first fails at ``tie_maximum``, whose check changes.

Cost
----

The ECO flow rebuilds each register whose next state changes from the
patched synthesis, reusing only base nets of equal function. The edit
generator's counts, before any layout or repair, were:

.. list-table::
   :header-rows: 1

   * - edit
     - flip-flops
     - gates
     - endpoints
   * - release 1.3 ECO a (run r09)
     - 34
     - 303
     - 58
   * - trial 1: value test registered at step 4, unit-width value by an
       incrementer, bound S / 32
     - 36
     - 519
     - 67
   * - trial 2: value test in step 5 from the registered preference,
       unit-width value through the elected-value adder, bound of two votes
     - 34
     - 440
     - 65
   * - trial 3: trial 2 with the edge sum shared with the preference (the
       patch kept here)
     - 34
     - 444
     - 65
   * - trial 4: at a bin width of 1 the value from the upper edge and the
       next value through the elected-value adder with a carry of 2
     - 34
     - 433
     - 59
   * - trial 5: the base's edge choice kept whole as a wire that the
       comparison matches to the base, the value test registered at step 4,
       the next value at unit width only below the maximum
     - 35
     - 464
     - 60
   * - trial 6: trial 5 with the value test written on the complements of
       its three counts, kept as wires
     - 35
     - 462
     - 60
   * - trial 7: trial 5 with the value test and the elected-value adder
       written out as carry chains, bit by bit
     - 35
     - 356
     - 60
   * - trial 8: trial 7 with the value test as two compares that do not
       wait for the preferred edge
     - 35
     - 373
     - 60
   * - trial 9: trial 7's written-out test moved to step 5, where it reads
       the registered preference, and the next value at unit width allowed
       up to the maximum
     - 34
     - 407
     - 59

In trial 3 the cone of ``u_pivot.pivot_value`` takes 244 gates, where the
release's pivot value, taken flag and bound took 108. The value test alone
is about 100 gates, and about 130 where it is registered a step earlier
(trial 5). Its three operands (the two prefix counts and the group
threshold, 33 bits) come from base registers that have only an inverted
output, which costs an inverter a bit, and the rebuilt cone creates its
adders and compares anew. Writing the test on the complements (trial 6) left
the inverters in place. Keeping the base's edge choice as a wire did let the
comparison match it to the base (trial 5), which took the edge compares out
of the rebuilt cone, but the registered test grew by as much. The release's
layout added 34 repair changes (30 resized, 4 moved), so each trial would
count well over the 400 of requirement 8, where release 1.3 counted 371.
None of these trials was taken into the ECOs. Each trial also lists its new
pivot flip-flops and ``u_sampler.candidate_votes[8]`` in
``eco/eco_a.ungated`` in place of the release's two pivot flags.

Trial 8 differs from trial 3 at a bin width of 1: the value comes from
the upper edge or the elected value, the next value only below the
maximum, and the lower edge only for an elected value of bin m when that
edge is nearer half than the value's estimate. Its six cases
and the ECO a bench pass as trial 3's do.

Trials 7 and 8 were also laid out with ``make eco_a`` (both proofs ended
equivalent) to see their repair. Trial 7's value test read the base's
preference compare, whose net arrives 1,112 ps after the clock edge, so
setup at SS ended at -604 ps after routing and -452 ps after repair, with
46 cells resized. Trial 8 missed by 294 ps before repair and by 113 ps
after, with 74 cells resized. Its worst path was the tie-break's compare
in the partition (``u_partition.equal[4]``), whose logic ECO a's
synthesis builds anew on every run, and its value test missed by 4 ps.
Counted as the sign-off counts them, both were over 440 cells. In
trial 9 the test fed the pivot value's choice in step 5, and synthesis
rebuilt its written-out chain as a wide adder for speed (the pivot value's
cone grew from 109 to 228 gates), so it was not laid out. The same
tie-break RTL took 36 to 48 gates across these syntheses, so a count
moves by tens of cells with changes elsewhere.

Cheaper rules were worked in the model. Refusing the elected value in
the first and last bins of the node passes the six cases but splits other
nodes worse than release 1.3 (2,045, 2 and 1 points at three consecutive
values split 2,046 / 2, against 1,023 / 1,025), and like release 1.3 it
splits 40% duplicates at x = 300 in a node over 0 to 2,000 about 29 / 71.

Release 1.3's ECO a leaves 29 cells of the 400, so even a value test of
40 gates built by hand would not fit beside the release's vote and pivot.
Two ways remain, neither tried: build part of the edit from the base's
spare gates, which count as rewired, not added, as in ECO c (the inverters
alone are 121 to 136 of each trial's gates, but only about 32 of the 80 on
base registers have a spare inverter within 30 um), or write the whole
edit of the sampler and pivot by hand against the base's own nets, taking
the registers' inverted outputs directly, rather than from a fresh
synthesis.

Not checked
-----------

No layout, equivalence proof or sign-off ran on the trial. The 48-bin
figures are the model's, since the bench runs at the configured 16 bins.
The unit-width rule estimates an edge's split from P(m) and P(m + 1) alone,
so it misjudges a node whose next value also holds many points. For
example, 4, 1,107, 933 and 4 points at four consecutive values split
1,578 / 470, where bin m's own value gives 558 / 1,490.
