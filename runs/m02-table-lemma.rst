m02: the node table lemma, proved in groups
===========================================

Question
--------

Run m01 proved mutant 98 equivalent only given the node table lemma: every
node that the frontier fetch reads at stage 6 is a leaf or has the depth of
the current level. The lemma's own proof (``tables.sby``, task ``m98``) passed
its base case and ended its induction step undecided at 20 minutes. A rerun
on the same sources was stopped after 19 minutes of induction, still
undecided. Its SMT model was 45.7 MB, with 385 read ports on the depth table,
because every claim was stated for all 128 slots of both frontiers and all
256 node addresses, through ordered views of the pending writes.

Cause
-----

The single step was too large to decide. Whether the whole invariant was
inductive was never settled, but its ring and count claims were not inductive
on their own: proved alone, they gave induction counterexamples within
seconds. The leaf write ring could reach 9 entries, because nothing tied its
count to the writes reserved by the nodes in flight, and ``previous_first <
first_id`` failed after a level end with ``any_inner`` set but no child
allocated. Both needed a claim that the original lacked.

Fix
---

The lemma is split into 17 groups of claims in ``kdb_sequencer_tables.sv``,
each proved by its own 1-induction task in ``tables.sby``. A group's task
assumes the groups numbered before it at every cycle and the groups after it
one cycle late, so all groups hold by induction on the cycle. The checks of
the mutant harness are assumed at every cycle in the table tasks; their own
proofs (``sequencer m98``, ``core m98``) now take the lemma one cycle late, and
the partition claims of ``core m103`` do not use it at all.

Four changes made the groups small:

- Claims about frontier slots, ring entries and queue entries are proved at
  a free index held in a register without a reset value, and assumed at the
  indices that other claims need (the result slot, the slot read at stage 4).
- Pending writes are stated per ring entry and per stage, with no "last
  write wins" view, so that no claim needs the order of the ring.
- The next frontier keeps the id pushed to each chosen slot in a ghost
  register, and a second ghost follows that id's node write from its ring
  entry through the node port and request register into the table.
- Level nodes of a frontier rise with the slot (pair claim ``order``), which
  keeps a leaf copied from this level below the mark of processed nodes.

New ring claims: the pending count plus the reserved writes stays within
each ring, the reserve equals the sum over the open queue, and a level with
``any_inner`` has allocated a child.

Results
-------

``make mutant-proofs``, three tasks at a time, each under a 600 s limit and
8 GB of address space:

.. code-block:: text

   formal: ok, tables cover PASS
   formal: ok, tables control FAIL
   formal: ok, tables node_read PASS
   formal: 29 passed, 0 failed

   real    3m19.903s


.. list-table::
   :header-rows: 1

   * - Task
     - Claims
     - Result
     - Time (s)
   * - tables rings
     - write rings, reserves, level counts
     - PASS
     - 5
   * - tables node_ring
     - one node ring entry fits the level
     - PASS
     - 23
   * - tables writes
     - leaf ring, node port and request writes
     - PASS
     - 14
   * - tables order
     - level nodes rise with the slot
     - PASS
     - 5
   * - tables next_id
     - root entries, id at one next-frontier slot
     - PASS
     - 36
   * - tables copy_ring
     - ring writes to a copied leaf are leaves
     - PASS
     - 37
   * - tables copy_ports
     - port writes to a copied leaf are leaves
     - PASS
     - 5
   * - tables next_node
     - node entry of one next-frontier slot
     - PASS
     - 24
   * - tables this_slot
     - one slot of this level's frontier
     - PASS
     - 6
   * - tables fetch_stages
     - fetch addresses and ids, stages 0 to 8
     - PASS
     - 6
   * - tables fetch_queues
     - job, open and result ids
     - PASS
     - 29
   * - tables node_read
     - read at stages 5 and 6, and the lemma
     - PASS
     - 6
   * - tables split_stages
     - splits at stages 7 and 8 are level nodes
     - PASS
     - 4
   * - tables split_jobs
     - one job entry
     - PASS
     - 3
   * - tables split_opens
     - one open entry
     - PASS
     - 4
   * - tables split_result
     - the result being taken
     - PASS
     - 3
   * - tables results
     - result id below first_id and above the mark
     - PASS
     - 3
   * - tables cover
     - level-1 split fetched with every claim assumed
     - PASS
     - 146
   * - tables control
     - node writes lost but the root's, lemma alone
     - FAIL at step 31
     - 62
   * - sequencer m103, m98
     - as in m01, lemma one cycle late
     - PASS
     - 2, 3
   * - core m103, m98
     - as in m01, lemma one cycle late
     - PASS
     - 6, 7
   * - top m103
     - as in m01, on ``kdb.sv`` with ``enable_seen`` cleared at ``drain_done``
     - PASS
     - 2
   * - m01 controls
     - five controls
     - FAIL at steps 7, 25, 44, 8, 17
     - 1 to 62

.. list-table::
   :header-rows: 1

   * - 
     - m01
     - m02
   * - Node table lemma
     - undecided at 20 min
     - proved, 17 tasks, longest 37 s
   * - Largest lemma proof model
     - 45.7 MB
     - 1.2 MB
   * - Mutant 98
     - not proved
     - proved to change no output
   * - ``make mutant-proofs``
     - 1 min 53 s, 10 tasks, one at a time
     - 3 min 20 s, 29 tasks, three at a time

A repeat with two tasks at a time beside a sign-off run gave the same 29
verdicts in 4 min 10 s. The sum of the task times is about 9.5 minutes; the run above shared the
machine with layout runs (load average 14 on 15 cores), and an earlier run
of the same 29 tasks took 2 min 47 s.

Not checked
-----------

- The table model is the one of m01: registered requests in front of
  read-first tables that only the sequencer writes, as the top does in its
  build phase. It is not proved against ``kdb.sv``.
- The order of the groups and the one-cycle delays are argued in comments,
  not checked by a tool.
- Undriven and ``x`` values become free inputs, which only widens behaviour.
- ``core cover`` (depth 110, outside ``make mutant-proofs``) was not run to the
  end with the one-cycle lemma; it was stopped at step 40 after 4 minutes.
