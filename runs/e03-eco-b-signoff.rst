e03: ECO b, full sign-off alone
===============================

The full sign-off of ``signoff/kdb-eco_b.toml`` ran alone, with
``--record`` and four jobs, on the ECO b layout of the f05 build (commit
67f9249), from 15:41 to 17:24. It passed 26 checks and failed three:
``parasitics``, ``power`` and ``ir``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 566 s
   PASS  frozen       9 of 9 items passed, 769 s
   FAIL  parasitics   0 of 3 items passed, 3309 s
           fail SS: 10 of 108263 loaded nets have no or partial parasitics (unrouted or open?): _000100_, _000364_, clknet_leaf_101_clk, clknet_leaf_1_pclk, eco_b_209_Y and 5 more
   PASS  slack        36 of 36 items passed, 3317 s
   ERROR power        0 of 1 items passed, 3826 s
           error run: the parasitics do not fit the layout (instance u_cdc.pull_hold\[1\]$_DFFE_PP_:SI not found); see .../power/power.log
   ERROR ir           0 of 1 items passed, 3826 s
   PASS  drc          3 of 3 items passed, 6139 s
   PASS  mutants      2 of 2 items passed, 6178 s
   SIGNOFF FAIL kdb-eco_b (not signed off): 26 passed; failed: power, ir, parasitics

Cause and fix
-------------

Two of ECO b's three new flip-flops carry a bit index,
``u_cdc.cfg_word[1]`` and ``u_cdc.pull_hold[1]``. The ECO script created
them under the plain names of the edit list, while every other instance in
the database keeps the escaped brackets that the netlist reader gave it
(``u_cdc.pull_hold\[0\]``). The extracted parasitics name pins in the escaped
form, so the ten nets on those two cells (their D, SI, QN and clock nets)
found no pin to attach to, and power analysis stopped on the first one.
ECO a's only new flip-flop has no index, which is why e01 did not show it.

``flow/eco.tcl`` now creates new cells and nets under the escaped form and
compares names with the created ones in the plain form (commit 343b2d4). The
flip-flops keep their place in ``frozen.except``, whose patterns match both
forms.

Figures
-------

The run recorded its figures in ``runs/signoff.csv``, except power, which did
not run. Setup and hold are within 1 ps of ECO a's.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a (e01)
     - ECO b (e03)
   * - setup slack at SS
     - +20.9 ps
     - +19.9 ps
   * - hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - cells added, resized or moved
     - 237 of 400
     - 280 of 400
   * - timed endpoints
     - 80,096
     - 80,108
   * - wire length
     - 1,207,112 um
     - 1,212,460 um
   * - DRC markers in the judged windows
     - 0
     - 0

Run time and memory
-------------------

A sampler read the resident memory of the run's process tree every 10 s and
sorted it by the check folder named on each command line. The main process
of the sign-off command held 15.8 to 19.3 GB from the twelfth minute to the
end, and the whole tree peaked at 27.4 GB. Two such runs side by side exceed
the machine's 47 GB, which is what ended e02. Spans are from the first to the
last file that the check wrote, so they include time spent waiting for a job.

.. list-table::
   :header-rows: 1

   * - check
     - start (s)
     - span (s)
     - peak (GB)
   * - mutants
     - 90
     - 6,087
     - 3.7
   * - routing
     - 54
     - 5,877
     - 8.2
   * - timing (slack, corners, clocks, sdc and the rest)
     - 259
     - 5,460
     - 7.6
   * - drc
     - 934
     - 5,204
     - 1.7
   * - power and ir
     - 260
     - 3,564
     - 3.5
   * - grid
     - 184
     - 3,334
     - 2.3
   * - rtl
     - 153
     - 2,946
     - 5.4
   * - gatesim
     - 0
     - 2,845
     - 2.7
   * - placement
     - 54
     - 2,066
     - 2.3
   * - macros
     - 3,521
     - 2,071
     - 0.4
   * - activity
     - 430
     - 525
     - 3.7
   * - crossings
     - 146
     - 396
     - 3.0
   * - coverage, bench, equiv, frozen, parasitics
     - 54 to 524
     - 35 to 420
     - 1.5 or less

The mutants check runs several mutants at once, so more jobs shorten it.
At four jobs the machine's load stayed near eight of its 15 cores.

Not done
--------

ECO b is not signed off by this run. The fix was not judged by a full run
here, and ``signoff/pending`` lists the three failed checks.
