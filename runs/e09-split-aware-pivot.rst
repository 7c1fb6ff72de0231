e09: ECO a's split-aware pivot within the limit, and the three ECOs made again
=============================================================================

Cause
-----

Release 1.3's ECO a split duplicate-heavy nodes far from half in two ways
(design review, DR-18 to DR-20): its majority vote in lane 0 found only a
value with more than half of the samples, and its pivot took the elected
value of bin m without regard to the split that followed. Run e08 designed
a pivot that looks at the split, but in nine forms its edit needed 391 to
555 cells before repair, and over 440 with repair, against the 400 of
requirement 8.

Change
------

The rule is that of run e08's trial 8 with the next value at a bin width of
1 allowed up to the maximum (specification, Sampling and Pivot rule 6 of
ECO a):

- The vote adds three for a sample equal to the candidate and takes one for
  any other, and two votes are enough.
- The pivot estimates the elected value's split at the middle of bin m's
  prefix counts and takes the value only where that estimate is nearer half
  than the preferred edge (a < 3 b and b < 3 a).
- At a bin width of 1 the value after the elected one stands in for the
  upper edge where the upper edge is much nearer half, and the lower edge
  needs bin m above the node's lowest two values and an elected value that
  it beats by far.

Three changes brought the edit within the limit:

- The value test and the elected-value adder are written out as carry
  chains. Synthesis keeps such chains as written where they have time, so
  the test is two chains of about 40 gates, computed in step 4 without the
  base's preference compare, whose net arrives late.
- The base's edge choice is kept as a wire, which the netlist comparison
  matches to the base's own net, so the edge compares stay out of the
  rebuilt cone.
- The ECO's fix stage (``flow/eco_fix.tcl``) sizes and buffers only the
  cells that the edit added and holds every base cell. Release 1.3's fix
  stage resized 30 base cells and moved 4, which the count of requirement 8
  takes in.

Results
-------

``make eco_a eco_b eco_c THREADS=4`` on the unchanged base (build of the
development tree, commit 6033569 for ECO a):

.. code-block:: text

   eco: 60 endpoints rebuilt, 0 base nets driven anew, 35 flip-flops added, 347 gates added
   eco fix: routed: SS setup WNS -282.9 ps TNS -1732.4 ps, hold WNS 0.0 ps TNS 0.0 ps
   eco fix: repairing -282.9 ps setup, 1.4 ps hold and 0 slew misses, 382 added cells free
   [INFO RSZ-0051] Resized 83 instances: 18 up, 0 up match, 0 down, 65 VT
   eco fix: repaired: SS setup WNS 0.0 ps TNS 0.0 ps, hold WNS 0.0 ps TNS 0.0 ps

The 83 resized cells are all cells that the edit added, so the count of
changed cells takes none of them. The six cases of run e08 split as its
trial 3 table gives at 16 and 48 bins in the model (at least 772 of 2,048 on
the smaller side), the case generator passes all 47 cases at 16, 32 and 48
bins, and the ECO a bench passes all 12 runs, with ``bench_tile_cycles``
5,438 as before, since the pivot gap stays 9 cycles.

ECO b's edit on the new ECO a is 222 gates and 3 flip-flops (69 endpoints
rebuilt, 55 base nets driven anew, 90 cells removed), and its fix stage
resized one of its own cells and buffered two slew misses, so it counts
227 cells against release 1.3's 237. ECO c's edit list wired its 11 spare gates
and changed 33 nets, as before. All six proofs ended equivalent.

Review
------

A review of the rule, given the changed specification and the model,
worked cases through it at 16 and 48 bins. In about 56,000 split nodes,
8,000 tiles with children of 17 to 64 points at every row offset among
them, it found no node of range above zero that splits one way. It found
five weaknesses, listed as DR-24 to DR-28, each with its case worked in the
model (seed 1 of Python's ``random.Random``, points shuffled, y = z = 0):

.. list-table::
   :header-rows: 1

   * - finding
     - case
     - this rule
     - release 1.3
   * - DR-24
     - 39 points, 18 at y = 0 and x = 100 to 102, then 21 at y = 1,000,
       20 of them at x = 100 and the 14th at 99
     - 99: 1 / 20 in the right child
     - 100: 11 / 10
   * - DR-25
     - 1,352 at x = 5 and 696 at 6
     - 6: 1,700 / 348
     - 5: 676 / 1,372
   * - DR-26
     - 20, 901, 615 and 512 at x = 0 to 3
     - 1: 471 / 1,577
     - 2: 1,229 / 819
   * - DR-27
     - 574 at x = 0, 860 over 1 to 127, 614 over 128 to 2,000 (16 bins)
     - 0: 287 / 1,761
     - 127: 1,431 / 617
   * - DR-28
     - as DR-24 with 19 at x = 500, the 12th at 518 and the 14th at 488
     - 501: 20 / 1
     - 501: 20 / 1

The first three are at a bin width of 1, where the rule takes the next or
the previous value as if its own points all went one way. Taking the next
value only below the maximum mends DR-25's node, and cost 26 gates in run
e08 (trial 8 against this edit), which ECO a's limit does not leave. The
review also corrected five statements of the specification, which now
reads as the model does.

Sign-off (run r10)
------------------

Each ECO revision was signed off by one full run on the development build
with ``--record`` (``signoff run signoff/kdb-eco_X.toml -j 4 -D
build=BUILD --record``), one after the other, because two full runs side by
side reached 45.6 GB of the machine's 47 GB and one was stopped. The base
revision, whose RTL, constraints and layout release 1.4 does not change, was
signed off by the same kind of run on the tree of commit bf5cd20. ``make
own-checks`` passed for all four revisions on the same build.

.. code-block:: text

   SIGNOFF PASS kdb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS kdb-eco_a: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kdb-eco_b: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS kdb-eco_c: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (r10)
     - ECO a
     - ECO b
     - ECO c
     - release 1.3 ECO a (r09)
   * - setup at SS, hold at FF
     - +16.5 ps, +1.4 ps
     - +16.5 ps, +1.4 ps
     - +16.4 ps, +1.4 ps
     - +18.1 ps, +1.5 ps
   * - cells added, resized, moved
     - 382, 0, 0
     - 227, 0, 0
     - 0, 0, 0 (33 nets rerouted)
     - 337, 30, 4
   * - power, standard cells
     - 100.49 mW, 26.25 mW
     - 100.49 mW, 26.26 mW
     - 100.49 mW, 26.26 mW
     - 100.49 mW, 26.25 mW
   * - placed cells
     - 87,286
     - 87,423
     - 87,423
     - 87,209

ECO a's worst setup path runs from ``u_pivot.shift_select[0]`` through the
unit-width step and the elected-value adder to ``u_pivot.pivot_value[14]``
(+16.5 ps), and the next from ``u_sampler.offset[0][6]`` to the vote count
(+18.7 ps). Each run took about an hour and held up to 20 GB in its main
process.

Not checked
-----------

The one-run release from a clean checkout (``make signoff
SIGNOFF_FLAGS=--release``) was not run, so release 1.4 is signed off
revision by revision only. The hand-off views of the ECO revisions, and the
checks of the views (read-back, port arcs, power split), were not made
again. The base was signed off on the tree of commit bf5cd20, whose base
inputs this release does not change. The specification's sentence on
nodes that give lane 0 one sample was corrected after these runs; the
layouts and the benches do not read it. The 48-bin figures are the model's.
