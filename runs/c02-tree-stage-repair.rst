c02: setup buffers at the tree stage after the core change
==========================================================

Observation
-----------

The base rebuilt with the core change of release 1.3 (commit 50c97f4, the
pulled ``ENABLE`` cleared at the end of a tile) synthesized to 74,540 cells
against 74,489 in release 1.2, but its tree stage placed 3,714 setup buffers
(``rebuffer``), where release 1.2 placed none. Both logs show the same start
and a different end of the setup repair after the tree:

.. code-block:: text

   release 1.2 (e304444, rebuilt here)
   cts: after stitching: SS setup WNS -242.9 ps TNS -17748.1 ps
          1s |       0 |   13208 |        0 |  ... |   12.420 |       -1.6 |      1 | u_loader.u_clock_gate.u_cell/ENA
   release 1.3 (50c97f4)
   cts: after stitching: SS setup WNS -195.3 ps TNS -38312.9 ps
          1s |       0 |   12284 |        0 |  ... |  -40.111 |      -69.9 |      4 | u_drain.capture_lane\[2\]\[46\]$_DFFE_PP_/SI
          2b |    1010 |   18069 |     3369 |  ... |   -9.643 |      -59.6 |      5 | u_drain.capture_lane\[1\]\[51\]$_DFFE_PP_/D
   [INFO RSZ-0040] Inserted 3714 buffers.

After the sizing pass four endpoints still missed the slack that the repair
keeps in hand, the worst the scan input of the first flip-flop of chain 13,
a register of the drain. The buffering pass that followed worked over the
whole block. The 3,048 setup buffers of release 1.1.1 had cost 1.20 mW
(run r06), so the first guess was that the base would now miss its power
target.

Trial
-----

A copy of the flow repaired setup at the tree stage by sizing, swapping and
threshold changes only (``repair_timing -setup -sequence {size swap
vt_swap}``), followed by a repair of the few cells at a time
(``-few_cells``). Sizing left no endpoint below zero, the second call found
nothing to do, and the tree stage placed no setup buffer. Both bases were
finished and judged by ``signoff run signoff/kdb.toml --only
placement,slack,power,clocks,goals`` (the goals item ``bench_tile_cycles``
needs the bench, which these runs left out):

.. list-table::
   :header-rows: 1

   * - base of commit 50c97f4
     - flow as committed
     - sizing first (not committed)
   * - setup buffers at the tree stage
     - 3,714
     - 0
   * - placed cells
     - 86,916
     - 84,088
   * - setup at SS, hold at FF
     - +29.9 ps, +1.5 ps
     - +55.5 ps, +3.3 ps
   * - hold cells at the SRAM inputs, elsewhere
     - 577, 926
     - 583, 606
   * - standard-cell power (limit 26.9 mW)
     - 26.18 mW
     - 26.48 mW
   * - power with the SRAM figures
     - 100.41 mW
     - 100.72 mW

Decision
--------

The buffering pass removed 1,190 buffers as it inserted its own and
resized 21,700 cells, and the base that it gave draws 0.30 mW less than the
one without it. The guess was wrong, and the change was not taken: the flow
stays as committed, and release 1.3 is built with it. Its base keeps 0.72 mW
of the power target, while the sizing-first trial had more setup and hold
margin and 320 fewer hold cells off the SRAM inputs.

Not checked here
----------------

Both bases were judged on a partial run. The committed flow's base leaves
926 of the 1,000 hold cells allowed off the SRAM inputs, against 542 in
release 1.2. The count follows the placement, as the tree did in run c01,
and the release run's own hold-cell check is what holds it.
