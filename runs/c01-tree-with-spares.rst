c01: the clock tree with the spare cells, power over the cap and the leaf settings
==================================================================================

Failure
-------

The first 1.2 base (commit 4c75d81, 49 spare flip-flops on ``clk`` before
the tree) passed its placement, slack and power checks in a partial sign-off
run with ``--record``, but missed the release 1.1 power target:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1278 s
   PASS  power        4 of 4 items passed, 1436 s
   FAIL  goals        3 of 4 items passed, 0 s
       standard_cell_power_mw: 27.67 (at most 26.9)

``make power-split`` on that run put the rise in the clock buffers:

.. list-table::
   :header-rows: 1

   * - part, TT
     - 1.1.1 (r05)
     - 1.2, first base
   * - spare cells
     - 
     - 1,208 cells, 0.064 mW
   * - clock buffers
     - 1,205 cells, 6.194 mW
     - 1,453 cells, 7.336 mW
   * - setup buffers
     - 3,048 cells, 1.196 mW
     - 3,451 cells, 1.424 mW
   * - standard cells
     - 26.444 mW
     - 27.670 mW

The spares themselves, with their flip-flops' share of the clock buffers,
came to 0.083 mW, within their 0.2 mW. The tree stage's log showed the tree
builder's own result change:

.. list-table::
   :header-rows: 1

   * - tree of ``clk``
     - buffers
     - levels
     - latency at SS
     - skew
   * - 1.1.1 flow on the same floorplan (commit dc0cb2f, rebuilt here)
     - 1,185
     - 9
     - 261.9 to 291.2 ps
     - 29.2 ps
   * - 1.2, spares before the tree
     - 1,437
     - 11
     - 304.2 to 320.9 ps
     - 16.8 ps

Diagnosis
---------

Eight spare flip-flops stood in empty corners of the band and at the foot
of channel 1, 14 to 49 um from any other flip-flop, so the first guess was
that these lone sinks deepened the tree. Two builds tested it on the same
settings. Leaving the flip-flop out of those nine clusters gave 1,912
buffers and 10 levels, and taking all 49 spare flip-flops off the clock
during the tree, so that the builder saw exactly the 19,085 sinks of
1.1.1, gave 2,008 buffers and 12 levels. The sinks were not the cause. The
placement moves that inserting 1,208 cells causes were enough to move the
builder from one tree to another, because it chose its leaf groups and its
leaf slew (33 ps, the libraries' pace) itself.

The tree stage was then run on the same placed database with the leaf
groups bounded, so that the tree follows the sinks' places:

.. list-table::
   :header-rows: 1

   * - tree options (spares before the tree)
     - buffers
     - levels
     - latency at SS
     - skew
   * - none (as 1.1.1)
     - 1,437
     - 11
     - 304.2 to 320.9 ps
     - 16.8 ps
   * - at most 20 sinks within 40 um
     - 1,571
     - 
     - 288.1 to 309.4 ps
     - 21.3 ps
   * - at most 32 sinks within 60 um
     - 1,328
     - 
     - 292.9 to 312.0 ps
     - 19.1 ps
   * - at most 48 sinks within 80 um
     - 1,464
     - 13
     - 327.6 to 346.3 ps
     - 18.7 ps
   * - leaf slew 45 ps
     - 1,459
     - 9
     - 281.7 to 300.0 ps
     - 18.3 ps
   * - leaf slew 45 ps, at most 32 sinks within 60 um
     - 905
     - 9
     - 282.2 to 307.3 ps
     - 25.1 ps

Only the last, which lets each leaf drive up to 32 sinks at a slew of
44 ps (the builder takes the sink slew bound of 55 ps less what routing
adds), keeps the leaves few (799 against 1,116 in 1.1.1). Its largest slew
at a register is 50.2 ps at SS, under the sign-off's 60 ps at the typical
corner. The tree stage now gives these options (``flow/cts.tcl``, tree
settings).

Result
------

The base rebuilt with them (tree 905 buffers, 9 levels) meets setup and hold
after the route and fix stages on the flow's extraction, with 811 hold
cells at the SRAM inputs and 542 elsewhere. Its sign-off figures are in the
runs table.

Not checked here
----------------

The settings were tried on one placement only. A later change of the
placement may move the builder again, and the power goal and the port skew
of each release run are what catch it.
