e06: two functional faults, the core's held ENABLE and ECO a's pivot
====================================================================

Two faults were found in RTL that had been laid out in release 1.2. Both are
mended in release 1.3, the first in the base and so in every revision, the
second in ECO a and so in ECO b and ECO c.

Fault 1: a tile taken after ENABLE was cleared
----------------------------------------------

The core keeps the ``ENABLE`` bit of its last ``CTRL`` pull in
``enable_seen``, and the loader raises ``s_axis_tready`` when the core is
idle and that bit is set. The core pulls only while idle and once at the
tile start, so at the end of a tile the bit still held the value pulled at
that tile's start. A write of ``CTRL`` = 0 during the build, or a reset of
the APB side (which the core's copy never sees), therefore left the input
open for one more tile, about 3 cycles after the last result beat.

The bench had not seen it, because it offered the next tile only after its
own register reads. Its ``apb`` and ``apb_reset`` runs now offer the next
tile right behind the one being built (commit d964bad). On the core before
the mend:

.. code-block:: text

   FAIL test=apb
     ERROR at 17279.217 ns: s_axis_tready high within 2000 cycles of the last result beat of work_1 after ENABLE was cleared during the build
     ERROR at 17378.031 ns: tile size_100 taken after ENABLE was cleared during the build
   FAIL test=apb_reset
     ERROR at 5149.752 ns: s_axis_tready high within 2000 cycles of the last result beat of work_0 after the APB reset during the build
     ERROR at 5248.031 ns: tile size_100 taken after the APB reset during the build

The core now clears ``enable_seen`` when the last output beat is accepted
(commit 50c97f4), so the next tile waits for a pull made while idle. All 12
runs pass, the held tile goes in once ``ENABLE`` is set again, and the
workload tile still takes 5,438 cycles. A probe bench (not committed) over
37 ``pclk`` phases saw ``s_axis_tready`` rise 17 to 23 core cycles after the
last output beat with ``ENABLE`` kept set, which the interface document now
gives as a bound.

Fault 2: ECO a's pivot at bin widths above 1
--------------------------------------------

ECO a took bin m's own value as the pivot only at a bin width of 1. At the
configured 16 bins a node whose duplicates fill a wider median bin split at
a bin edge, which no duplicate equals, so the tie-break never acted. The
review's node (1,024 points, 900 at x = 10, 72 from 0 to 9 and 52 from 11 to
20) has range 20 and bin width 2 at 16 bins. The old model gave:

.. code-block:: text

   FAIL dup_narrow: pivot 9, not 10
   FAIL dup_wide: pivot 1023, not 1000

Lane 0 of the sampler now elects a value by majority vote over the node's
samples, and the pivot takes it when its vote count ends at 2 or more and
at S / 8 or more and it lies in bin m (specification, Pivot, rule 7 in
ECO a). The model gives pivot 10 and 522 left with 900 points equal to it
for ``dup_narrow``, and pivot 1,000 and 522 for ``dup_wide`` (x from 0 to
2,000), at 16, 32 and 48 bins. The ECO a bench passes its 12 runs with
both cases, and its directed run fails at node 0 of ``dup_narrow`` on the
old RTL (split value 9 for 10). The count bound keeps the edge rule where
it splits evenly: ``equal_right`` (1,100 equal points and 948 below) still
splits 948 and 1,100 at the root. The case ``small_mix`` now splits at the
elected x = 100 at its root, where 28 points equal it, so its check was
changed from a node of 20 equal points to that split.

Remaking the ECOs
-----------------

The first ECO a edit list stopped:

.. code-block:: text

   eco: ERROR: the change adds clock gate clockgate$_267 for new flip-flops alone, and a new flip-flop must join a clock leaf of the layout
   ERROR: no flip-flop clocked like u_sampler.candidate_bin[0]$_DFFE_PP_ (gate u_sampler.u_histogram_gate.u_cell)

Synthesis gave the new registers, which share a load enable, clock gates of
their own, and the vote registers first sat behind the histogram gate, whose
output clocks no flip-flop directly. The vote now runs on the core clock,
and ``eco/eco_a.ungated`` keeps its registers on feedback multiplexers, so
that they join existing leaves. The vote stays in the sampler until the
next node's first lane-0 sample, so the pivot reads it without copies and
adds two flip-flops. ECO a then adds 334 cells, removes 43, resizes 33 and
moves 4, 371 of the 400 allowed (116 in release 1.2), and both its proofs
pass.

ECO b's first layout on it failed its paired proof:

.. code-block:: text

   Found difference for PO: u_sequencer.node_writes[9][57]$_DFFE_PP_:data (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Building that leaf flag alone (``--rebuild``) moved the difference to the
child fields of several node write entries. The netlist comparison matches
nets of the new synthesis to layout nets by their values over 8,192
simulated patterns, and these nets differ only in patterns that it did not
draw. With 32,768 patterns for ECO b (``scripts/eco_netlist.py
--patterns``) the comparison rebuilt 69 endpoints with 226 gates and 3
flip-flops, and both proofs passed. ECO c's edit list found its registers
and gates on the new ECO b database unchanged in kind, and both its proofs
passed.

Not checked here
----------------

The vote uses lane 0 alone, a quarter of the samples. A review of the
changed rule, made after these layouts, worked cases through the model and
found it partial (design review, DR-18 to DR-23). Duplicates need about
three quarters of lane 0's samples in shuffled data before the count bound
lets the vote act, so 60% of a node at one value still splits about 80 / 20,
and an arrival order that puts a rare value at every lane-0 address can
make the split worse than the edge rule's. Those findings are open. The ECO a
bench runs at the configured 16 bins; 32 and 48 bins were checked in the
model alone. ECO a uses 371 of its 400 cells, so a later change of the base
that grows it has little room.
