Design review
=============

The plan was reviewed before design work by reviews that had no part in it
and were given only the requirements and the plan. A second reading of the
plan followed, and the recovery plan of release 1.1 had a review of its own
(DR-10 to DR-12), as had the spare pool of release 1.2 (DR-13 to DR-17)
and ECO a's elected pivot of release 1.3 (DR-18 to DR-23), and so had its
split-aware pivot of release 1.4 (DR-24 to DR-28). Each finding
below was worked as a concrete case. The table gives the case, its severity, what was done, and the test or run that covers
it. Test names are runs of the testbench (``+test=NAME``) and cases in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Single-port table reads made the drain 1,150 cycles and a full tile
       6,060 cycles at a pivot gap of 10.
     - serious
     - The drain reads the three tables in a pipeline and sends one beat a
       node, 255 + 512 beats. Budget 5,423 cycles at a gap of 8.
     - ``workload`` prints ``tile_cycles``; the throughput script runs it at
       16, 32 and 48 bins.
   * - DR-2
     - A root split of 1,100 / 948 left rows 137, 136 and 135 live at once,
       17 points in 16 staging slots.
     - serious
     - An 8-point boundary-row register seeds the next node's left buffer,
       each staging buffer holds 24 points, one row write a cycle, left
       first.
     - Cases ``boundary_0`` to ``boundary_7`` (run ``directed``); the
       staging occupancy assertion in the partition datapath.
   * - DR-3
     - Right points arriving a, b, d were stored d, b, a.
     - serious
     - A reversed flag on every right child; the partition and the drain
       read such a node from its last row down with the lanes reversed.
     - Every point beat of every run is compared with the model.
   * - DR-4
     - A wall of 1,100 points at x = 1,000 put the upper-edge pivot above the
       maximum and made the root a 2,048-point leaf.
     - serious
     - The edge of the median bin nearer to half the samples is taken, and
       never one outside the node's range.
     - Case ``wall`` (run ``directed``).
   * - DR-5
     - With all 2,048 points equal the pivot was v + 1, so the tie-break of
       ECO a never acts.
     - serious
     - A node of zero range takes the pivot v. The base makes it one leaf
       by the one-way rule.
     - Case ``equal`` (run ``directed``); the ECO a bench with its own
       expected tree.
   * - DR-6
     - Two CTRL writes returned a request toggle to 0, so a core reset alone
       lost the enable.
     - serious
     - The core pulls the whole configuration word at each tile start by a
       four-phase handshake that either reset returns to idle.
     - Run ``config``: each reset alone after one and after two writes,
       then a full tile.
   * - DR-7
     - ``cells = 100000`` admits 150,000 synthesized cells.
     - none
     - Not adopted. The value is a ceiling on synthesis. The size target of
       about 50,000 cells as placed is measured at each placement.
     - Cell count in the runs table at each placement.
   * - DR-8
     - About 1,358 SRAM inputs need 50 ps of hold at FF, 3,000 to 4,000
       delay cells that the estimate left out.
     - minor
     - Counted in the estimate and the channel area. The SRAM clock pins
       hang on the register tree.
     - Hold at FF and the hold-cell count in the first routed run's record.
   * - DR-9
     - The upper-edge pivot made left children 52 to 53% of their parent.
     - minor
     - The nearer-edge rule of DR-4.
     - The model's leaf-size figures in the specification.
   * - R2-1
     - x alternating 10 and 11 has range 1, and every edge of the median bin
       lay at or beyond the node's minimum or maximum.
     - serious
     - An edge is defined as the last value going left, and any pivot with
       min <= p < max is legal, so one edge is always legal.
     - Case ``alternate`` (run ``directed``).
   * - R2-2
     - Under ECO a, 900 duplicates at x = 10 in a node of 1,024 gave the
       lower edge 9, so the tie-break never met a tie.
     - serious
     - In ECO a, lane 0 of the sampler elects a value by majority vote. An
       elected value of bin m with at least 2 votes and 1/32 of the
       samples is the pivot, so the duplicates tie with it and alternate.
       Otherwise the edge rules apply, with bin m's own value at a bin width
       of 1.
     - Cases ``dup_narrow`` (the review's node at 16 bins, pivot 10, 522 and
       502), ``dup_wide`` (x 0 to 2,000, duplicates at 1,000) and
       ``dup_share`` (DR-19) in the ECO a bench.
   * - R2-3
     - A 20-point tile straight after a leaf-size change could be built with
       the old size, because the pull took longer than the load.
     - serious
     - The tile starts at the first accepted beat, the pull starts there,
       and the root's leaf decision waits for it.
     - The ECO b bench (a 20-point tile after the change).
   * - DR-10
     - One cap of 3,000 hold cells cannot hold with the 1,358 SRAM inputs
       keeping their 2,350, and each ECO adds its own.
     - serious
     - Two caps: at most 1,000 hold cells off the SRAM inputs and 2,350 at
       them, held by ``make hold-cells``.
     - Hold cells by cause in runs l01, h02, h03 and r05. Release 1.1
       missed the cap off the SRAM inputs (1,746; 1,665 at them), because
       the route stage padded endpoints that already met its margin (h02).
       With that padding removed, release 1.1.1 counts 495 off the SRAM
       inputs and 977 at them in the base, and 481 and 977 in each ECO
       (r05).
   * - DR-11
     - Re-deriving the outline at 46% from the smaller synthesis shrinks the
       core to about 327 x 163 um and moves the east pins by 14 um, with no
       RTL change to justify it.
     - serious
     - The outline, pins, pin order, macros and grid stay frozen. The
       floorplan places every pin from the committed pin order, and the
       targets check reports the new starting utilization beside 46.07%.
     - The targets check and the ``rebuilt`` pin order check of runs r03,
       r04 and r05.
   * - DR-12
     - Release 1.0's ECO edit lists name cells that gating and the new
       synthesis rename or remove.
     - minor
     - Both patches stay, and both edit lists are made again against the
       1.1 base and ECO a's 1.1 database.
     - Edit lists made again on the 1.1 base by gate matching (ECO notes):
       ECO a 114 and ECO b 249 cells added, resized or moved in release 1.1
       (r04), 116 and 235 in release 1.1.1 (r05), each proved equal to its
       patched RTL and signed off in those release runs.
   * - DR-13
     - ECO c built in spare flip-flops leaves the kept ``out_user[i][1]``
       registers unpaired: with ``nodes_left`` = 1 a load sets the RTL's
       register while the netlist's stays 0, so the name-paired proof fails.
     - serious
     - ECO c changes only the D side of the existing registers, from spare
       gates, and keeps the port path.
     - ECO c's paired proof and its proof against the patched RTL, both
       decided (ECO notes), and the patched bench holding ``tuser`` 2 through
       stalls of 10 to 26 cycles on the last node beat.
   * - DR-14
     - A 32-point tile that splits 16 and 16 has three node beats, and no
       function of ``tlast`` and the section code marks the third alone.
     - serious
     - ECO c decodes ``nodes_left == 1`` from the node counter with spare
       gates.
     - The patched bench checks ``tuser`` on every node beat of tiles with 1,
       3 and many nodes and of an empty tile, at leaf sizes 16 and 32, and
       fails on the unpatched RTL.
   * - DR-15
     - ``dont_touch`` spare flip-flops stop the tree builder (ODB-0370), and
       stitched ones fail a rule of every input tied.
     - serious
     - Only spare gates, ties and tie nets are ``dont_touch``. Spare
       flip-flops join ``clk`` before the tree and the chains at the
       stitch, and the targets check holds D tied and QN on its chain.
     - The 1.2 base built through the tree with 49 spare flip-flops on
       ungated leaves and in the chains, and the targets check and scan
       shift of every revision (run s02).
   * - DR-16
     - The ECO netlist comparison reads the spare flip-flops as registers
       that the change removes, and the paired proof meets registers
       without partner.
     - serious
     - Every spare is named ``spare_``. The comparison carries those
       instances through, and the paired proof leaves the unused ones out.
     - ECO a's paired proof ended without partner for the spares before the
       change, and ``make eco_a``, ``eco_b`` and ``eco_c`` end with decided
       proofs after it (run s02).
   * - DR-17
     - Clusters only in the band and channels leave a cell in the east
       strip 88 um from the nearest one.
     - medium
     - Clusters on every region where cells are placed, six in each end
       strip, without flip-flops.
     - The targets check's distance rule: farthest cell 27.3 um from a
       cluster on the 1.2 base (run s02), and 186 cells over 30 um when the
       east strip's clusters are removed.
   * - DR-18
     - The vote hangs on arrival order and lane position. 128 points at
       x = 0 placed only at addresses 16j (6% of a tile of 2,048, the rest
       at 3,000 to 4,095 or 40,000 to 65,535) win lane 0 with k = 128, and
       the root splits 64 / 1,984 against 1,128 / 920 by the edge rule.
       1,024 points at the minimum arriving after 1,024 spread far above
       split 512 / 1,536 against 1,024 / 1,024.
     - medium
     - The pivot takes the elected value only where its split, estimated at
       the middle of bin m's prefix counts, is nearer half than the
       preferred edge's (Pivot, rule 6 of ECO a), so a value that wins lane
       0 by its place or its arrival keeps the edge where the edge splits
       nearer half. The two tiles split 1,128 / 920 and 1,024 / 1,024
       (run e09).
     - Cases ``lane_zero`` and ``late_minimum`` in the ECO a bench; each
       fails alone on the release 1.3 RTL (run e08)
   * - DR-19
     - The bound k >= S / 8 needs about three quarters of lane 0's samples
       at one value in shuffled data, not about half as the specification
       says. 2,048 shuffled points with 60% at x = 1,000 and the rest over
       0 to 2,000 split about 80 / 20.
     - medium
     - The vote adds three for a sample equal to the candidate and takes
       one for any other, and two votes are enough, so a value of more than
       a quarter of lane 0's samples is elected (Sampling of ECO a). The
       tile splits at 1,000, 1,038 / 1,010, and 1,024 points at x = 1,000,
       which the majority vote missed, split 1,024 / 1,024 (run e09).
     - Cases ``dup_share`` (1,229 of 2,048 shuffled points at x = 1,000),
       which fails on the bound of S / 8 (run e07), and ``dup_half``, which
       fails on the release 1.3 RTL (run e08), in the ECO a bench
   * - DR-20
     - Points equal to an edge pivot alternate too, so where the duplicates
       fill one side of the median half of them go the wrong way: 1,024
       points at the minimum x = 5 and 1,024 over 6 to 9 split 512 / 1,536
       in ECO a and 1,024 / 1,024 in the base. Case ``tie_maximum`` checks
       1,448 / 600. With the bound of DR-19, 2,048 shuffled points with 60%
       at the minimum also split about 616 / 1,432, where the bound of
       S / 8 kept the edge at about 1,283 / 765 (run e07).
     - medium
     - Where the elected value lies at the node's minimum or maximum, or
       fills bin m on one side of the median, its estimated split is far
       from half and an edge takes its place. At a bin width of 1 the value
       after it stands in for the upper edge, and the lower edge must lie
       above the node's lowest two values. 60% at the minimum splits
       1,276 / 772, 60% at the maximum 783 / 1,265, and 56% at the minimum of
       a unit-width node 1,269 / 779 (run e09).
     - Cases ``dup_minimum``, ``dup_maximum`` and ``dup_unit`` in the ECO a
       bench, each failing alone on the release 1.3 RTL (run e08), and
       ``tie_maximum``, which now checks pivot 8 below the maximum
   * - DR-21
     - A node of zero range stops at depth 7, not at the leaf size: 1,536
       equal points and 512 far above end in 64 leaves of 24.
     - minor
     - ECO a's leaf test paragraph and ECO provisions now say "down to the
       leaf size or to depth 7".
     - the model
   * - DR-22
     - Pivot rule 2 says an edge sends bins 0 to m left, which no longer
       holds for the points equal to it (DR-20).
     - minor
     - Rule 2 of ECO a now excepts the points equal to the edge, which the
       tie-break splits.
     - none
   * - DR-23
     - The model's pivot gap is 8 cycles and the RTL's 9, so the model's
       cycle estimate of a tile is one cycle low for each split node
       (5,297 for 5,170 on 2,048 equal points).
     - minor
     - The model's gap is now 9 cycles. The bench measures the RTL's cycles
       (5,438 on the workload), and the estimate is only printed by the case
       generator.
     - ``workload`` prints ``tile_cycles``
   * - DR-24
     - At a bin width of 1 with no elected value, a preferred upper edge at
       the maximum falls to the lower edge: a node of 21 points that starts
       inside a row, 20 at x = 100 and one at 99 that no sample sees, splits
       1 / 20 at 99, where release 1.3 took 100 and split 11 / 10.
     - medium
     - None in release 1.4. The edge choice is the base's, kept whole so
       that ECO a fits its 382 of 400 cells, and only nodes whose lane 0
       takes fewer than two samples of the value reach it. Run e10's trial
       counts each sample twice at a bin width of 1 and splits the node
       11 / 10, but the whole trial needs at least 553 ECO cells.
     - case ``small_maximum`` of run e10's trial patch, which fails alone
       on the release 1.4 RTL
   * - DR-25
     - At a bin width of 1 the next value c + 1 is judged as if its own
       points all went left: 1,352 points at x = 5 and 696 at 6 split
       1,700 / 348 at 6, where c = 5 gives 676 / 1,372.
     - serious
     - None in release 1.4. Taking c + 1 only below the maximum mends this
       node, but it cost about 26 gates, which ECO a's limit of 400 cells
       did not leave (run e09). Nodes with further values above c + 1, such
       as the case ``dup_unit``, split as the rule intends. Run e10's
       trial gives 676 / 1,372 from the second count at a bin width of 1.
     - case ``placed_two_values`` of run e10's trial patch, which fails
       alone on the release 1.4 RTL
   * - DR-26
     - At a bin width of 1 the lower edge is judged as if its own points
       all went left: 20, 901, 615 and 512 points at x = 0 to 3 split
       471 / 1,577 at 1, where bin m's own value gives 1,229 / 819.
     - serious
     - None in release 1.4. Without the lower edge, 1,200 points at the
       maximum and 848 below (case ``tie_maximum``) would split 1,448 /
       600 again, and the neighbours' own counts are not at the pivot.
       Run e10's trial gives 1,229 / 819 from the second count at a bin
       width of 1.
     - case ``placed_four_values`` of run e10's trial patch, which fails
       alone on the release 1.4 RTL
   * - DR-27
     - An elected value at one end of a wide bin that holds other values
       too is estimated as if it held the whole bin: 574 points at x = 0,
       860 over 1 to 127 and 614 over 128 to 2,000 split 287 / 1,761 at 0,
       where the edge 127 gives about 30%.
     - medium
     - None in release 1.4. Run e10's trial counts the samples equal to
       the value in all four lanes and takes it only where even its worst
       split beats the edge, which gives 1,429 / 619 at 127 here and
       1,128 / 920 on DR-18's placed tile at 16 bins.
     - cases ``placed_wide_bin`` and ``placed_lane_zero`` of run e10's
       trial patch, each failing alone on the release 1.4 RTL
   * - DR-28
     - A node of at most 32 points that starts inside a row gives lane 0
       one sample, so nothing is elected and its duplicates split at an
       edge: 19 points at 500 with one at 488 and one at 518 split 20 / 1.
     - medium
     - None; release 1.3 does the same. The specification states it
       (Sampling of ECO a). Run e10's trial votes over all four lanes and
       splits the node 11 / 10 at 500.
     - case ``small_middle`` of run e10's trial patch, which fails alone on
       the release 1.4 RTL
