m01: the two surviving control mutants, by reasoning and by proof
=================================================================

Question
--------

Sign-off's mutation check leaves two control mutants alive in every
release (r04, r05, and again in the release 1.2 base):

.. code-block:: text

   98,control,survived,,"rtl/kdb_sequencer.sv:769: 'child_depth > deepest' stuck at 1 as the condition of 'deepest <= child_depth;', in the logic of u_sequencer.deepest"
   103,control,survived,,"rtl/kdb.sv:548: the value after 'PHASE_IDLE, PHASE_LOAD: begin' inverted, in the logic of node_we"

The check's own equivalence proof of each ends undecided within its time
limit. The bench observes ports alone, so a test can kill a mutant only if
it changes an output in some reachable state.

Reasoning
---------

Mutant 98 keeps the last split's child depth as ``deepest`` instead of the
largest. ``deepest`` is cleared at every build start, levels run strictly
one after another, and every split of level k has child depth k + 1, so the
depths never fall within a build and both versions hold the same value.
``tree_depth`` reaches STATUS over APB, which the bench reads, but never
differs.

Mutant 103 forces ``node_we`` to 0 in the idle and load phases and lets it
hold in the drain phase, where the original forces 0. The node table sees
``we`` only while ``ce`` is high. ``node_ce`` is low in idle and load, and
the drain can differ only if it starts with ``node_we`` high, which needs
the sequencer to raise its write enable in the cycle of ``build_done``.

No directed test was written, since neither mutant can change a port by
this reasoning. The equivalence checker compares the macros at their pins,
so it reports mutant 103 as a difference by construction and cannot decide
mutant 98, whose argument rests on what the node table holds.

Proofs
------

A first attempt with ABC's ``pdr`` on the whole design with memory models
(32,264 latches for 98) ended undecided after 1,200 s and 1,500 s. The
harnesses in ``tests/formal`` cut the design to the logic of each claim
and state the invariants that the reasoning uses, and SymbiYosys proves
them by k-induction (``make mutant-proofs``, 1 min 53 s, every process
under 8 GB):

.. code-block:: text

   formal: ok, sequencer m103 PASS
   formal: ok, sequencer m98 PASS
   formal: ok, top m103 PASS
   formal: ok, core m103 PASS
   formal: ok, core m98 PASS
   formal: ok, sequencer m103_control FAIL
   formal: ok, sequencer m98_control FAIL
   formal: ok, sequencer m98_free_nodes FAIL
   formal: ok, top m103_control FAIL
   formal: ok, core control FAIL
   formal: 10 passed, 0 failed

- ``top m103`` proves, on ``kdb`` with its submodules cut to free outputs,
  that the node table sees the same write enable whenever it is enabled,
  given that the sequencer never raises ``node_we`` with ``build_done``.
  ``core m103`` proves that lemma on the sequencer and partition wired as in
  ``kdb``, with the memories, sampler, pivot and the partition's gated data
  registers cut, which only widens their behaviour. Mutant 103 is proved
  to change no output.
- ``core m98`` proves that the mutant's ``tree_depth`` equals the original
  given a node table lemma: every node that the frontier fetch reads is a
  leaf or has the depth of the current level. Dropping the lemma
  (``sequencer m98_free_nodes``) gives an output difference at step 44, with
  the root read back at depth 5. The lemma's own proof
  (``tests/formal/tables.sby``, models of the leaf flag, depth and id fields
  of the tables) passed its base case and ended its induction step
  undecided at a 20-minute limit, so mutant 98 is not proved.

Each control task changes a claim to one known to be false and must fail,
and every one did. Every harness starts with one reset cycle, and the
design's own simulation assertions are removed in them.

Not done
--------

The node table lemma stays undecided, and mutant 98 stays a survivor that
no test can kill by the reasoning above. ``make mutant-proofs`` runs outside
CI.
