r06: the release 1.2 layouts of all four revisions, measured and recorded
=========================================================================

Run
---

The build folder of commit aa4367d held the base with its spare clusters
and bounded clock tree (runs s02, c01), and ECO a, ECO b and ECO c made on
it by ``make eco_a`` and ``make eco_c``, each ending with both proofs
decided. Sign-off then ran on that build in parts, each revision from a
copy of the project so that the ``--record`` writes did not meet:

.. code-block:: text

   signoff run signoff/REVISION.toml --only bench,size,placement,slack,power,frozen,goals -D build=build -j 3 --record
   signoff run signoff/kdb.toml --only placement,slack,power,clocks,electrical -j 8
   signoff run signoff/kdb-eco_c.toml --only routing,constrained,exceptions,sdc -j 4 --record

Every check that ran passed, and the rows of all four revisions in
``runs/signoff.csv`` were renewed from them (commit e304444). ECO c had no
rows before, so its routing and constraint checks ran as well. A first
attempt at ECO a's run stopped at once, because ``make eco_c`` had built
ECO a only to its fix stage. ``make eco_a`` finished it and the run was
repeated.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1171 s
   PASS  power        4 of 4 items passed, 1322 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1951 s
   port_skew/func/SS/clk 0.025869 ns (at most 0.04685), a_wdata[452]$_DFFE_PP_/CLK at 0.3029, mean 0.277; 0 of 876 port registers over

1.1.1 against 1.2
-----------------

.. list-table::
   :header-rows: 1

   * - base revision
     - 1.1.1 (r05)
     - 1.2 (r06)
   * - setup at SS, hold at FF
     - +38.1 ps, +3.7 ps
     - +58.1 ps, +1.1 ps
   * - port registers from the mean clock arrival at SS
     - 34.4 ps
     - 25.9 ps
   * - clock tree of ``clk``: buffers, levels, latency at SS (tree stage)
     - 1,185, 9, 261.9 to 291.2 ps
     - 905, 9, 282.2 to 307.3 ps
   * - placed cells (RVT, LVT, SLVT)
     - 85,829
     - 84,475 (76,974, 5,053, 2,448), 2.9% SLVT
   * - hold cells at the SRAM inputs, elsewhere
     - 977, 495
     - 811, 542
   * - spare cells
     - none
     - 1,208 in 61 clusters, 115.1 um2, 0.79% of the cell area
   * - starting utilization in the frozen outline
     - 43.94%
     - 43.94%
   * - power, internal + switching + leakage, TT
     - 46.09 + 12.80 + 1.48 = 100.67 mW
     - 46.31 + 12.93 + 1.49 = 101.03 mW
   * - of which SRAM full activity, SRAM views, standard cells
     - 40.30 + 33.93 + 26.44 mW
     - 40.30 + 33.93 + 26.80 mW

The spares by kind and by region, from the targets check:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flip-flop
     - 49
   * - buffer, hold delay cell
     - 122, 61
   * - inverter
     - 244
   * - NAND2, NOR2
     - 183, 183
   * - AOI22, OAI22, AO22, XOR2
     - 61 each
   * - tie high, tie low
     - 61, 61

.. list-table::
   :header-rows: 1

   * - region
     - clusters
   * - band
     - 39
   * - channels
     - 10, two in each
   * - west strip, east strip
     - 6 each, without flip-flops

Every cell lies within 27.2 um of a cluster. The standard cells' power by
part (``make power-split``, TT, mW):

.. list-table::
   :header-rows: 1

   * - part
     - 1.1.1 (r05)
     - 1.2 (r06)
   * - spare cells
     - 
     - 0.065 (1,208 cells)
   * - flip-flops
     - 10.702
     - 10.710
   * - clock gates
     - 0.736
     - 1.052
   * - clock buffers
     - 6.194 (1,205 cells)
     - 5.949 (923 cells)
   * - setup buffers (``rebuffer``)
     - 1.196 (3,048 cells)
     - 0.000 (none)
   * - hold buffers
     - 0.205
     - 0.195
   * - port and slew buffers
     - 3.773 (5,514 cells)
     - 5.180 (6,420 cells)
   * - flip-flop output inverters
     - 0.831
     - 0.883
   * - logic
     - 2.807
     - 2.768
   * - standard cells, limit 26.9
     - 26.444
     - 26.803

The spares take 0.065 mW themselves, and 0.080 mW with their flip-flops'
share of the clock buffers (49 of 19,239 sinks), within 0.2 mW. The tree
with fewer leaves saves 0.25 mW in the clock buffers, but its slower leaf
edges cost the clock gates 0.32 mW, and the repair after the tree made no
``rebuffer`` cells and more slew buffers, 0.21 mW more in all. The base
keeps 0.10 mW of the 26.9 mW target.

.. list-table::
   :header-rows: 1

   * - ECO revisions (r06)
     - ECO a
     - ECO b
     - ECO c
   * - setup at SS, hold at FF
     - +27.6 ps, +1.9 ps
     - +27.3 ps, +1.9 ps
     - +27.3 ps, +0.7 ps
   * - cells added, resized, moved (limit 400; ECO c 0)
     - 82, 31, 3 (116)
     - 228, 4, 0 (232)
     - 0, 0, 0
   * - cells removed, nets rerouted
     - 44, 280
     - 61, 692
     - 0, 33
   * - placed cells, standard-cell power
     - 84,513, 26.81 mW
     - 84,680, 26.81 mW
     - 84,680, 26.81 mW

Port register skew of release 1.1.1
-----------------------------------

The ``clk`` port registers were clocked within 34.4 ps of the mean arrival
in r05, against 14.2 ps in release 1.0 (r02). A trace on the 1.1.1 build,
with release 1.0 (commit bf0df78) rebuilt through its tree stage for
comparison, found two causes:

- The SRAM clock buffers hang on the tree after it is built. Since release
  1.1 each is fed from the input net of the buffer that drives the nearest
  leaf, one level higher than before. Five of them (A3, B3 and the three
  tables) landed on the net of ``clkbuf_4_1__f_clk``, which then carried 10
  loads, 65.8 fF and 261 um of wire that the tree builder never saw. At SS
  the next stage took 78.6 ps against about 30 ps for every other stage, and
  all 565 registers below it came late (274.8 to 296.5 ps against a mean
  of 262.0 ps), the loader's port registers among them
  (``u_loader.beat_valid`` at +34.4 ps). Taking those five buffers off that
  net on the 1.1.1 tree-stage database moved these registers from 24.7 ps
  late to 3.0 ps early.
- The inferred clock gates deepened the tree (paths of 6 to 9 buffers
  against 5 to 7, 1,185 buffers against 715), and the builder used its
  whole skew bound (29.2 ps against 17.3 ps). Without the SRAM loads the
  port registers still spread from 9.1 ps early to 15.9 ps late, where
  release 1.0's spread from 5.1 ps early to 7.7 ps late.

Routing added about 10 ps on the late branch (+24.2 ps at the tree stage,
+33.5 ps after routing). The 30 ps skew bound of the tree does not cover
the SRAM buffers, because they are added after the tree is built. Release
1.1.1's SRAM buffers and skew stand as they were signed off. In the 1.2 base
the bounded leaves gave a tree whose port registers lie within 25.9 ps of
the mean at SS (``a_wdata[452]`` at 302.9 ps against 277.0 ps); the SRAM
buffers are hung the same way, and how much of the 25.9 ps they cause was not
traced.

Hold
----

Hold at FF is thinner than in 1.1.1: +1.1 ps in the base and +0.7 ps in
ECO c, against +3.7 ps and +2.5 ps. ECO c changes no cell, but it reroutes
the reset term's net, which reaches many registers, and so moves their
hold. The target is 0 ps and every revision meets it, so nothing was
changed for it.

Not checked here
----------------

The other checks (equivalence, crossings, IR drop, DRC, LVS and the rest)
ran only in the release run r07.
