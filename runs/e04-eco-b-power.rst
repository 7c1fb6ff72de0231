e04: ECO b, power on the escaped names
======================================

``signoff run signoff/kdb-eco_b.toml --only power -j 2 --record`` ran on
ECO b's layout of run r01 (commit 6ef2434), which is byte for byte the one
built at 343b2d4 with the escaped flip-flop names of e03's fix. It ran beside
r01's ECO a run, from 20:17 to 20:42, because e03 had written no power figure
for ECO b, and the ``record`` check of r01's ECO b run compares each figure
with ``runs/signoff.csv``.

.. code-block:: text

   FAIL  power        4 of 5 items passed, 1500 s
           fail pending/*: nothing fails under the pending row kdb-eco_b:power: remove the row
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=107.93

Power ran to the end on the new names and passed its four items, at
107.93 mW against 107.92 mW for ECO a (e01). The fifth item failed because a
pending row stood over a passing item, so a pending row that is no longer a
miss stops the sign-off. In an earlier run of ``--only parasitics,power,ir``
on the same layout built at 343b2d4, stopped by hand after 21 minutes to
free the machine for r01, the slow corner's timing session found every pin
of the two new flip-flops in the parasitics, where e03's had warned of each.

The three ECO b rows were taken out of ``signoff/pending`` before r01's ECO
b run started, so that run judges them. ``ir`` has not run on the new names
yet.
