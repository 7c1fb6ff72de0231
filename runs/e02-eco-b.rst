e02: ECO b, leaf size, on the ECO a layout
==========================================

ECO b (``eco/eco_b.patch``) adds ``CTRL.LEAF_SIZE``, which travels in the
configuration word pulled at each tile start, and the sequencer's leaf test
compares with 16 or 32. ``make eco_b`` applied it to the fixed routed
database of ECO a (e01) at commit 67f9249, in the clean build of run f05, and
sign-off ran every check of ``signoff/kdb-eco_b.toml`` on the result.

Attempts
--------

1. The edit first drove 95 layout nets anew where their function differed
   from the new logic only through the added flip-flops. The nets were chosen
   as the first such net on each path and checked only against the endpoints
   that had changed. One of them drove ``apb_pready``, which then missed its
   output budget by 2,384.7 ps. Each net driven anew is now simulated forward
   from itself and kept only when it spoils no endpoint.
2. Sign-off's ``equiv`` then found 9 registers whose next state differed from
   the new netlist: ``u_apb_regs.ctrl_leaf_size`` and
   ``u_sequencer.next_slot[7:0]``. The write enable of the new bit had been
   matched to another register's decode, which the simulated values never
   told apart, and the slot count read a net driven anew. The project's own
   equivalence run gave no answer in 600 s nor in 2,400 s. The Makefile now
   copies the first register's logic whole and builds the second's alone.
3. Building ``next_slot`` alone at first rebuilt its clock pins as well, from
   the clock port. The frozen check failed on 10 clock-tree changes and hold
   missed by 84.9 ps at FF. Only the D pins are rebuilt now.

Result
------

ECO b is not signed off. In f05, ``make signoff`` was stopped before its
ECO b run, because the ECO a run had shown that ``runs/signoff.csv`` held no
figures of the ECO revisions, so the ``record`` check would fail. The full
run with ``--record`` on the f05 build was started beside ECO a's (e01), and
the kernel's out-of-memory killer ended it 16 minutes in, after nine
checks had passed, ``frozen`` among them. Two
sign-off runs of this size need more than the machine's 47 GB, so they must
run one at a time, and the run was not repeated in the time left.

The first lines below are those of the stopped run. The ``equiv`` line
comes from a sign-off run on a scratch build of the same commit, whose edit
list equals the f05 build's, and the last lines are the project's own
checks on the f05 build.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 163 s
   PASS  structure    7 of 7 items passed, 206 s
   PASS  design       14 of 14 items passed, 212 s
   PASS  bench        16 of 16 items passed, 343 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  grid         7 of 7 items passed, 575 s
   PASS  frozen       9 of 9 items passed, 803 s
   Killed

   PASS  equiv        6 of 6 items passed (scratch build)

   scan: 16 passed, 0 failed
   xcheck: 2 passed, 0 failed
   check: starting utilization 46.09%, target 46%
   check: layout targets met

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - gates added by the edit
     - 277
   * - flip-flops added (``ctrl_leaf_size`` and ``pull_hold[1]`` on
       ``pclk`` leaves, ``cfg_word[1]`` on a ``clk`` leaf, each in the scan
       chain of a neighbour within 3.4 um)
     - 3
   * - layout nets driven anew by new logic
     - 95
   * - cells removed, which drove nothing after the edit
     - 66
   * - sign-off's ``cells_added``, ``cells_resized``, ``cells_moved`` (scratch build)
     - 280, 0, 0
   * - cells added, resized or moved, against the limit of 400
     - 280

The edit left 34.1 ps of setup to repair at SS, which two resized cells
met (+3.0 ps setup at SS and +6.9 ps hold at FF in the flow's extraction).
Most of the 277 gates rebuild the leaf decisions where synthesis of the
changed sequencer spread them over the node-write queue. The scan shift
(19,194 flip-flops on 16 chains), the four-state reset check and the targets
check pass on the final netlist. The SRAM views are typical only, so the figures that involve the macros are
estimates.
