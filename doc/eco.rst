ECO revisions
=============

The base revision of ``kdb`` is frozen: its RTL, scripts, floorplan, macros,
power grid and clock tree stay as they are, so that ``make`` rebuilds its
database. Each functional change after the freeze is an ECO revision, made
on the routed database of the revision before it. ECO a (tie-break) applies
to the base revision and ECO b (leaf size) to ECO a, as the specification's
ECO provisions describe.

Release 1.1
-----------

Release 1.1 synthesizes the same RTL with clock gates, so its base netlist
differs from release 1.0's, and both edit lists are made again against the
1.1 base and ECO a's 1.1 database. On the first try ``make eco_a`` stopped at
the netlist comparison:

.. code-block:: text

   eco: ERROR: the change adds ICGx2_ASAP7_75t_R clockgate$_475, which only a new flip-flop may be

Synthesis of the patched RTL numbers its gates anew and gates a few register
groups differently from the base. The ECO synthesis now leaves ungated every
register that the revision before has no inferred gate for, and the
comparison matches gates by the flip-flops that they clock (both described
under Build). With these, ECO a's edit list on the 1.1 base is 81 gates and
one flip-flop, against 95 and one in release 1.0, and its final netlist is
proved equal to ECO a's synthesis and to its patched RTL. Eight of the base's
gates (256 bits of the staging buffer rows) have no counterpart in ECO a's
synthesis. They stay in the layout, and the comparison checks that each of
their flip-flops loads whenever its new next state differs from its value.

The ECO b edit list on ECO a's 1.1 database is 222 gates and three
flip-flops. Release 1.1.1 builds both ECOs the same way on a base whose
route stage pads hold only where it misses, and its release run r05 gives:

.. list-table::
   :header-rows: 1

   * - figure (r05)
     - ECO a
     - ECO b
   * - gates and flip-flops added by the edit
     - 81, 1
     - 222, 3
   * - cells added, resized, moved
     - 82, 33, 1
     - 227, 8, 0
   * - cells added, resized or moved (limit 400)
     - 116
     - 235
   * - cells removed, nets rerouted
     - 56, 280
     - 60, 620
   * - setup at SS, hold at FF
     - +16.8 ps, +2.5 ps
     - +20.2 ps, +3.7 ps
   * - scan chains of the new flip-flops
     - 6
     - 9 (``clk``), 15 (``pclk``, two)

The figures of the sections below are release 1.0's unless a row names
release 1.1. The runs of release 1.1 and 1.1.1 are in the runs table.

Release 1.2
-----------

Release 1.2 adds spare cell clusters to the base (floorplan notes, Spare
cells). ECO a and ECO b stay changes in all layers, made again in order on
the 1.2 base, and neither uses a spare. The netlist comparison leaves every
``spare_*`` instance out of the base netlist (``--carry spare_``), since no
synthesis has them and their flip-flops would read as registers that the
change removes. The paired proof leaves out the spares that are still unused
(tools notes). The edit never touches them, so they stay in the layout as
they are. ECO c is the first change made with them, in the metal and via
layers alone.

.. list-table::
   :header-rows: 1

   * - figure (run r06)
     - ECO a
     - ECO b
   * - gates and flip-flops added by the edit
     - 81, 1
     - 222, 3
   * - cells added, resized, moved (limit 400)
     - 82, 31, 3 (116)
     - 228, 4, 0 (232)
   * - cells removed, nets rerouted
     - 44, 280
     - 61, 692
   * - setup at SS, hold at FF
     - +27.6 ps, +1.9 ps
     - +27.3 ps, +1.9 ps

Release 1.3
-----------

Release 1.3 changes ECO a's pivot (specification, Pivot, rule 7 of the
patched copy) and lays the base out again after the core's mend of the
held ``ENABLE``, so the three ECOs are made again in order on the 1.3 base.
ECO a's new registers share a load enable, and synthesis would give them
clock gates of their own, which an ECO may not add. ``eco/eco_a.ungated``
lists them, so that they keep their feedback multiplexers and join the
clock leaves of the layout, and ECO a's ``[frozen]`` table lists them as its
added flip-flops. ECO b's netlist comparison simulates 32,768 patterns,
because with the default 8,192 it matched nets that its proof then found to
differ (run e06). ECO c's edit list finds its registers and gates on the new
ECO b database as before. ECO a's vote bound was then lowered from S / 8
to S / 32 and the three ECOs were made again (run e07).

.. list-table::
   :header-rows: 1

   * - figure (run e07)
     - ECO a
     - ECO b
     - ECO c
   * - gates and flip-flops added by the edit
     - 303, 34
     - 232, 3
     - 11 spare gates wired
   * - cells added, resized, moved (limit 400, ECO c 0)
     - 337, 30, 4 (371)
     - 235, 2, 0 (237)
     - 0, 0, 0 (0)
   * - cells removed, nets rerouted
     - 44, 708
     - 91, 662
     - 0, 33
   * - setup at SS, hold at FF
     - +18.1 ps, +1.5 ps
     - +18.1 ps, +1.5 ps
     - +18.0 ps, +1.5 ps

Release 1.4
-----------

Release 1.4 changes ECO a's pivot again (specification, Pivot, rule 6 of the
patched copy) on the unchanged base, so the three ECOs are made again in
order (run e09). ECO a's new pivot flip-flops are ``u_pivot.elected_here``
and ``u_pivot.value_nearer``, which ``eco/eco_a.ungated`` and ECO a's
``[frozen]`` table list in place of release 1.3's two. Its value test and
elected-value adder are written out as carry chains, and its edge choice is
kept as a wire that the netlist comparison matches to the base. The fix
stage of an ECO in all layers (``flow/eco_fix.tcl``) holds every cell of the
revision before while it repairs, so the count takes no resized or moved
cell of that revision.

.. list-table::
   :header-rows: 1

   * - figure (runs r10 and r11)
     - ECO a
     - ECO b
     - ECO c
   * - gates and flip-flops added by the edit
     - 347, 35
     - 222, 3
     - 11 spare gates wired
   * - cells added, resized, moved (limit 400, ECO c 0)
     - 382, 0, 0 (382)
     - 227, 0, 0 (227)
     - 0, 0, 0 (0)
   * - cells removed, nets rerouted
     - 12, 694
     - 90, 672
     - 0, 33
   * - setup at SS, hold at FF
     - +16.5 ps, +1.4 ps
     - +16.5 ps, +1.4 ps
     - +16.4 ps, +1.4 ps

ECO c, section end marker
-------------------------

The base leaves ``m_axis_tuser[1]`` at 0. ECO c sets it on the last beat of
the node section, so the search engine can start its tree walk without
counting nodes. That beat reads ``tuser`` 2, and it also carries ``tlast``
when the tile has no points. The change applies after ECO b and awaits the
approval of the neighbor-search engine's team. The interface page of the
patched copy gives the new ``tuser`` table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - ECO c
   * - RTL
     - the drain loads ``out_user[i][1]`` with ``nodes_left == 1`` in place
       of 0, in ``eco/eco_c.patch``
   * - model, bench
     - ``tuser`` 2 on the last node beat; the directed run checks ``tuser``
       and ``tlast`` on every beat of tiles with 1, 3 and many nodes at leaf
       sizes 16 and 32, holds the last node beat for 10 to 26 cycles, and
       pulses each reset alone while it is held
   * - new flip-flops
     - none: synthesis keeps both ``out_user[i][1]`` registers, their reset
       and the read multiplexer to the port
   * - edit list
     - ``eco/eco_c.tcl``, 11 spare gates
   * - layout
     - ``flow/eco_metal.tcl`` on ECO b's final database, fill included

The base netlist gives each entry's bit one AND3 on D of three terms: the
register's own value, the reset term that both entries share, and the
entry's hold term, an inverter of its load term. The edit list finds these
by tracing from the registers and stops if the structure differs. Its gates
are:

.. list-table::
   :header-rows: 1

   * - gates
     - spare kind
     - stands by
   * - ``upper_12``, ``upper_34``, ``upper_56``, ``upper_78``: NAND of two
       QN of ``nodes_left[8:1]``
     - NAND2, 4
     - the counter
   * - ``upper_low``, ``upper_high``: NOR of two of the above
     - NOR2, 2
     - the counter
   * - ``upper_any``: NAND of both
     - NAND2
     - the counter
   * - ``last_node``: NOR of ``upper_any`` and QN of ``nodes_left[0]``
     - NOR2
     - the counter
   * - ``last_drive``: buffer of ``last_node`` to the drain's output buffer
     - BUF
     - the counter
   * - ``next_i``: AO22 of (state, hold) and (load, ``last_drive``)
     - AO22, 2
     - the entry's register

Each entry's AND3 then takes ``next_i`` on its state pin and the reset term
on its hold pin. The reset term comes late from its buffer tree (955 ps
of 937 ps plus the clock tree at SS), so it keeps its one gate to D, while
the load term, which also arrives late, passes one AO22. A first edit that
gated the decode with the reset term missed setup by 204 ps, and one that
placed every gate by the counter, 85 um from the registers, by 344 ps.

The layout step takes, for each gate, the nearest unused spare of its kind
to the cells that the edit list names, rewires it and the two AND3s, and
marks the nets that gained or lost a pin. Those nets lose their wires and the
detailed router routes them again from their incremental global routes. No
cell is added, removed, resized or moved, so the fill stays, and the
finishing step finds no gap to fill. Any hold repair would have to use spare
buffers or delay cells, and none was needed.

Run ``make eco_c``. It builds ECO b first when that is missing, and writes
``build/eco_c/layout/final``. Its proofs are those of the other ECOs,
against ECO c's own synthesis of the patched RTL and against that RTL.
``signoff/kdb-eco_c.toml`` starts its ``[frozen]`` table from ECO b's final
DEF and keeps the base layers (every cell, fill included, with its master
and place), pins, pin order, outline and clock tree, with M8, V8 and M9 held.
Its goals are 0 cells added, resized or moved, and at least one net rerouted,
so that the record keeps the count.

.. list-table::
   :header-rows: 1

   * - figure (run r06, build of commit aa4367d)
     - ECO c
   * - spare gates used
     - 11 (5 NAND2, 3 NOR2, 1 BUF, 2 AO22)
   * - existing cells rewired
     - 2 (the entries' AND3s)
   * - nets rerouted (sign-off ``frozen``)
     - 33, the changed nets alone
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - layers that changed
     - wires of the changed nets on M2 to M7 with their pin access on M1,
       and vias V1 to V6 (DEFs of ECO b and ECO c compared net by net, e05)
   * - setup at SS, hold at FF at the two registers (flow's extraction)
     - +163.8 ps, +69.0 ps
   * - setup at SS, hold at FF of the revision (sign-off)
     - +27.3 ps, +0.7 ps

Changes
-------

Neither ECO adds or moves a port, and both await approval.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ECO a (tie-break)
     - ECO b (leaf size)
   * - registers
     - none changed
     - ``CTRL.LEAF_SIZE``, bit 1 of ``CTRL`` (0x004), read and write,
       reset 0. The leaf size is 16 when it is 0 and 32 when it is 1.
   * - new flip-flops
     - ``u_partition.tie_toggle``, the vote of ``u_sampler``
       (``candidate_offset``, ``candidate_bin``, ``candidate_votes``,
       ``vote_restart``) and ``u_pivot.elected_here`` and
       ``value_nearer``, 35 on ``clk``
     - ``u_apb_regs.ctrl_leaf_size`` and ``u_cdc.pull_hold[1]`` on
       ``pclk``, scan chain 15, and ``u_cdc.cfg_word[1]`` on ``clk``, scan
       chain 9
   * - behaviour
     - Points equal to the pivot alternate between left and right in
       arrival order (in a reversed node from lane 7 down), starting left at
       each node. Lane 0 of the sampler elects a value by a vote of three
       up and one down. An elected value of bin m is the pivot where its
       split, estimated at the middle of the bin's prefix counts, is nearer
       half than either edge's, so the duplicates tie with it and
       alternate, and at a bin width of 1 the value after it stands in for
       the upper edge. Otherwise the edge rules apply, so a node of zero
       range splits down to the leaf size or to depth 7 instead of becoming
       one leaf. The split value in the node entry is the pivot. The tree and the point order of a tile can
       therefore differ from the base revision's.
     - The leaf test compares with 16 or 32. The bit travels in the
       configuration word pulled at the tile start, so a tile is built with
       one leaf size throughout.
   * - approval
     - awaits the customer's approval of the changed tree order
     - awaits the approval of the neighbor-search engine's team

Sources
-------

Each ECO is a patch of the frozen project, applied with ``patch -p1`` to a
copy of it in ``build/eco_X/source``.

.. list-table::
   :header-rows: 1

   * - patch
     - RTL
     - model, cases and bench
     - documents
   * - ``eco/eco_a.patch``
     - compare stage (tie-break toggle and prefix parity), sampler (vote in
       lane 0), pivot (elected value and its estimated split, bin width 1)
     - tie-break and pivot rule in the model, the cases ``tie_maximum``,
       ``dup_narrow``, ``dup_wide``, ``dup_share``, ``dup_half``,
       ``late_minimum``, ``dup_minimum``, ``dup_maximum``, ``dup_unit`` and
       ``lane_zero``
     - sampling, pivot, partition, leaf test, split value
   * - ``eco/eco_b.patch``
     - ``CTRL.LEAF_SIZE``, its bit in the pulled configuration word, the
       sequencer's leaf test
     - leaf size in the model and in each case's meta file, tiles at the
       leaf size of 32, the ``leaf_size`` bench run in place of the third
       random seed
     - ``CTRL``, leaf test, overview

The test cases of a revision are generated by its own model into
``build/eco_X/cases`` and are not committed. ``build/eco_X/design.json``
points the sign-off at the patched copy and its cases.

Build
-----

Run ``make eco_a`` or ``make eco_b`` in a checkout of the project. Each
target first builds the fixed database that it starts from when that is
missing, the base revision's for ECO a and ECO a's for ECO b, so
``make eco_b`` alone builds all three revisions. The routed results are in
``build/eco_a/layout/final`` and ``build/eco_b/layout/final``, and
``make views`` copies each revision's database, DEF and GDS to
``build/views/kdb-eco_X`` with its netlist, SPEF and SS and FF timing models.
Each target runs these steps:

1. Synthesize the patched copy with the base revision's synthesis script,
   leaving ungated every register that the revision before had no
   inferred clock gate for (``build/eco_X/ungated.txt``).
2. Compare its netlist with the netlist of the routed database of the
   revision before (``scripts/eco_netlist.py``), and write the edit list.
3. Apply the edit list to a copy of that database (``flow/eco.tcl``).
4. Repair what misses timing on the extracted wires, sizing and buffering
   only the cells that the edit added (``flow/eco_fix.tcl``).
5. Fill and write the GDS (``flow/finish.tcl``).
6. Prove the final netlist equal to the patched RTL (``build/eco_X/equiv``).

The netlist comparison matches nets by function, not by structure, because
synthesis of the changed RTL restructures logic that did not change. Both
netlists are simulated on the same 8,192 values at their ports and at the
outputs of registers, macros and clock gates, which keep their names. An
endpoint whose values differ needs new logic. Its logic is built from the
new netlist's gates, and every gate whose values some net of the routed
database already has is taken from that net instead. Where a routed net
differs from the new logic only through the added flip-flops, the new logic
can drive that net in place of its old driver. Such a net is kept only when,
simulated forward from it, it mends changed endpoints and spoils none.
Simulation is not a proof, so the target ends with one. Where a proof found
the matching wrong, the Makefile names the registers to copy whole
(``--exact``) or to build alone (``--rebuild``).

Synthesis numbers its inferred clock gates anew on every run and can group
a few registers differently, so clock gates are matched by the registers
that they clock, not by name. A new gate takes the name of the routed gate
with the same registers. The edit adds no clock gate: a new gate that
matches none is left out and its registers keep their routed clock, a new
gate that clocks only new flip-flops stops the comparison, and a routed gate
whose registers lost their gate in the new netlist stays. Registers are
therefore compared by their next state, which is D while every gate on the
clock path is open and Q otherwise, so that a gate on one side and a
multiplexer on the other compare equal. A register whose next state changes
gets new D logic that gives that next state whenever its routed gate is
open. The comparison stops, naming the register, where the new next state
differs from Q while the routed gate is closed, because that gate's enable
would have to change too.

The layout edit places each new cell at the centre of the pins that it
connects to and legalizes it with every existing cell locked. A new
flip-flop takes the clock leaf and scan-enable net of the nearest flip-flop
with the same clock source, and goes into that flip-flop's scan chain just
ahead of it, so no chain end changes. Cells that no longer drive anything are
removed. The changed nets are then routed by an incremental global route and
the detailed router. The fix stage repairs only a side that misses, and
repairs hold to zero slack, because any hold margin above zero pads hundreds
of endpoints that already meet. It holds every cell of the revision before
while it repairs, so that the count of changed cells takes no resized or
moved cell of that revision. A miss that only such a cell could mend stays,
and the sign-off's slack check then fails on it.

Proof
-----

The equivalence checker proves the final netlist (``layout/final/kdb.v``) in
two jobs, and ``make eco_a`` or ``make eco_b`` fails unless both pass. A
result without an answer, at the budget ``EQUIV_BUDGET_S`` (600 s by
default) or for any other reason, fails the target as well.

1. The final netlist is compared with the ECO's own synthesized netlist,
   register by register. The edit keeps the register names of both, so
   only the logic between registers is compared. Clock gates are read as
   the enables of their flip-flops, because their names and groups differ
   between the two netlists. A wrong edit ends here within seconds, with
   the register that differs named in the log.
2. The same final netlist is compared with the patched RTL that the ECO
   synthesis read, as ``make equiv`` compares the base revision, with the
   stages of the ECO synthesis as hints. Registers are free in this job,
   because the RTL leaves some values unknown.

The second job is the proof of the layout against the RTL, and the first is
there for its quick answer. Against the RTL a wrong netlist can end only at
the budget, since the checker goes on searching for a register relation that
does not exist. Both jobs hold ``scan_en`` at 0 and take the scan outputs off,
because the RTL ties them low and layout stitches the chains to them. The
scan shift is checked by ``make scan-shift``. Both jobs also leave glitches
and clock crossings unchecked, which the sign-off's crossing check covers.

The figures below come from ``make eco_a`` and ``make eco_b`` at commit
a9a97a1 on four threads, whose final netlists equal those of a clean build of
commit 67f9249. The last two rows ran the same jobs on changed copies of
these netlists.

.. list-table::
   :header-rows: 1

   * - netlist
     - against synthesis (paired)
     - against the RTL
   * - ECO a final
     - equivalent, 7 s
     - equivalent, 48 s
   * - ECO b final
     - equivalent, 7 s
     - equivalent, 46 s
   * - ECO b final, one inverter of the edit made a buffer
     - not equivalent, 6 s
     - not equivalent, 543 s
   * - ECO a final, against ECO b's synthesis and RTL
     - no answer (registers without partner), 73 s
     - no answer at the 600 s budget

Sign-off
--------

``signoff/kdb-eco_a.toml`` and ``signoff/kdb-eco_b.toml`` judge the
revisions against the same limits as the base. Their ``[frozen]`` table
starts from the fixed database of the revision before and keeps its ports,
pins, pin order, outline, clock tree (except the added flip-flops) and the
power mesh on M8 and M9. The goal ``eco_cells`` counts the cells added,
resized or moved, and allows at most 400. Removed cells are not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a
     - ECO b
   * - gates added by the edit
     - 95
     - 277
   * - flip-flops added
     - 1
     - 3
   * - buffers added by the post-route repair
     - 86
     - 0
   * - cells added
     - 182
     - 280
   * - cells resized
     - 52
     - 0
   * - cells moved
     - 3
     - 0
   * - cells added, resized or moved (limit 400)
     - 237
     - 280
   * - cells removed
     - 51
     - 66
   * - nets rerouted
     - 447
     - 762
   * - run
     - e01
     - e03, edit from e02

ECO a gives SIGNOFF PASS in runs e01, r01 and the release run r02.

ECO b is signed off by run r01. Its first full sign-off run (e03) passed 26 checks
and failed ``parasitics``, ``power`` and ``ir``. Two of its new flip-flops,
``u_cdc.cfg_word[1]`` and ``u_cdc.pull_hold[1]``, had been created with bare
brackets in their names, while the extracted parasitics name pins in the
escaped form of the database (``u_cdc.pull_hold\[0\]``). The ten nets on
those two cells therefore had no parasitics, and power analysis stopped on
the first of them. ``flow/eco.tcl`` now creates new cells and nets under the
escaped names (commit 343b2d4). Power passed on the escaped names
(e04, 107.93 mW), and the closing run r01 gave SIGNOFF PASS for ECO b:
setup +19.9 ps at SS, hold +6.9 ps at FF, IR drop 0.92%,
107.93 mW, and 280 (280 added, 0 resized, 0 moved) cells against 400.

The release run r02 (commit bf0df78) gave SIGNOFF PASS with the release
bars for both ECO revisions, with the figures above, and held each one's pin
order equal to the committed one.

The release run r07 of release 1.2 (commit e304444) gave SIGNOFF PASS with
the release bars for ECO a, ECO b and ECO c on the 1.2 base, with the
figures of the Release 1.2 and ECO c sections, and held each one's pin order
equal to the committed one.

The release run r09 of release 1.3 (commit e8e04f1) gave SIGNOFF PASS with
the release bars for ECO a, ECO b and ECO c, with the figures of the
Release 1.3 section, and held each one's pin order equal to the committed
one.

The release run r11 of release 1.4 (commit 4607448) gave SIGNOFF PASS with
the release bars for ECO a, ECO b and ECO c, with the figures of the
Release 1.4 section, and held each one's pin order equal to the committed
one.
