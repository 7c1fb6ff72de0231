a01: where release 1.0 spends power and cells
==============================================

This run read the finished release run r02 (commit bf0df78) and ran no
layout. It split the base revision's power by part with
``scripts/power_split.py``, traced the setup buffers to their nets with
``scripts/buffer_trace.tcl`` and counted the hold cells by cause with the
``hold-cells`` script of that commit. All three read r02's build folder as it
stood.

Power
-----

The sign-off power of 107.91 mW at the sustained workload is three things.
The locked limits add each SRAM's full-activity figure of the specification
(4.0, 2.5 and 1.8 mW) for the IR analysis, which comes to 40.30 mW and
appears in the run's figures but in no instance row. The SRAM views
themselves give 34.01 mW, and the standard cells 33.61 mW. Only the last part
is the implementation's to change.

.. code-block:: text

   part                              cells   internal  switching    leakage      total
   flip-flops                        19190     14.962      1.260      0.008     16.230
   clock gates                           7      0.012      0.013      0.000      0.025
   clock buffers                       731      2.643      4.682      0.004      7.329
   setup buffers                     11714      0.606      4.486      0.021      5.112
   hold buffers                       6042      0.369      0.141      0.001      0.510
   port and slew buffers               853      0.040      0.177      0.001      0.218
   flip-flop output inverters        12386      0.099      1.007      0.001      1.108
   logic                             54650      1.414      1.648      0.013      3.075

   SRAM full activity (sign-off)        11          -          -          -     40.300
   SRAM views                           11     31.609      0.978      1.418     34.005
   standard cells                                20.144     13.413      0.049     33.606
   sum                                         51.754     14.391      1.467    107.912
   report.json                                 51.754     14.391      1.467    107.912

The flip-flops' 15.0 mW of internal power is nearly all at the clock pin, so
every flip-flop that holds its value through a feedback multiplexer pays it
each cycle. The script counts as output inverters only inverters whose input
is a flip-flop's QN (12,386). Another 1,405 such inverters carry the setup
repair's names and are counted there, and 5,738 inverters driven by logic
count as logic. The ECO revisions split the same way within 0.02 mW.

Setup buffers
-------------

Of the 11,714 setup buffers (4,737 buffers and 6,977 inverters, all named
``rebuffer``), 11,596 were already in the placed design. The timing-driven
global placement buffers the netlist on its own at overflows of 0.3 to 0.5
and keeps what it made. Placement's log shows the area that it added
(859 um2), which matches the buffers' area. The clock tree stage then removed
1,310 and inserted 1,410, and routing added 62.

.. code-block:: text

   unit               buffers   share    nets
   u_partition           6598   56.3%    2106
   port                  1436   12.3%      29
   u_drain               1200   10.2%     392
   top                    793    6.8%     436
   u_sequencer            662    5.7%     205
   u_loader               605    5.2%     287

   fan-out       nets buffers   share
   1              253     327    2.8%
   2-4            724    1015    8.7%
   5-16          1054    1824   15.6%
   17-64          955    2936   25.1%
   >64            755    5612   47.9%

The net with the most is ``scan_en`` (1,356 buffers over 19,213 loads), which
is its electrical tree, not a timing fix. The next are control registers with
500 to 1,600 loads (``phase[1]``, ``u_sequencer.level_source``,
``u_partition.boundary_pending``, ``u_partition.tag_capture[44]``) and
decoded enables of 500 to 780 loads. 94% of the buffers sit on nets longer
than 60 um. Fewer than 5% touch an SRAM pin.

Hold cells
----------

.. code-block:: text

   cause                cells   share
   SRAM inputs           2350   38.9%
   scan paths            2998   49.6%
   functional paths       686   11.4%
   mixed                    8    0.1%
   total                 6042  100.0%

Half of the hold cells pad scan paths. The chains are stitched by location
after global placement, before the tree exists, so neighbours in a chain can
sit on leaves whose clocks arrive tens of picoseconds apart.

What followed
-------------

Release 1.1 lets synthesis gate the clock of register groups that share a
load enable, keeps none of the placer's own buffering, stitches the chains
again after the tree in the order of their leaves, hangs the SRAM clocks one
buffer level earlier and lets hold repair use the kit's delay cells. The
first layouts of these changes are in run l01.

Not done here: the buffers were traced by net and unit only, without timing,
since the script reads no Liberty.
