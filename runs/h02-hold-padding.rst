h02: hold cells of release 1.1, counted again and traced to padding at endpoints that meet
==========================================================================================

Count on the release 1.1 layouts
--------------------------------

``make hold-cells`` read the fix-stage database of each release 1.1
revision in a build folder rebuilt at commits bfe3f89 (base) and a3aba15
(both ECOs), whose flow equals that of the release run r04. Each final DEF
equals the one that r03 and r04 judged, byte for byte (SHA-256 b890d9e8...
for the base, 06f33cd0... and 294837f5... for ECO a and ECO b).

.. code-block:: text

   cause                cells   share
   SRAM inputs           1665   48.8%
   scan paths             365   10.7%
   functional paths      1378   40.4%
   mixed                    3    0.1%
   total                 3411  100.0%
   hold cells: 1665 at the SRAM inputs, within the target of 2350
   ERROR: hold cells: 1746 off the SRAM inputs, over the target of 1000

.. list-table::
   :header-rows: 1

   * - revision
     - at the SRAM inputs
     - elsewhere
     - total
   * - base
     - 1,665
     - 1,746
     - 3,411
   * - ECO a
     - 1,665
     - 1,710
     - 3,375
   * - ECO b
     - 1,665
     - 1,717
     - 3,382

With ``HOLD_TIMING=1`` the timer's worst hold path through each of the
3,411 cells ends in the same class as the sinks give, except for the 3
mixed cells, which it puts with scan paths.

The earlier records gave 1,380 at the SRAM inputs and 1,236 elsewhere for
this layout (l01's last trial, r03, and the README and pending list that
quoted them). The committed script does not reproduce them on the same
database, and how they were made was not traced; 1,380 is the total that
the tree stage leaves (968 at the SRAM inputs and 412 elsewhere, with
``HOLD_STAGE=cts``). Those figures are withdrawn. Release 1.1 has 1,746 hold
cells off the SRAM inputs, against the target of 1,000, and 1,665 at them,
within 2,350.

Where the cells come from
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints missing hold at FF before the repair
     - cells inserted
     - worst hold after the repair
   * - tree, margin 5 ps, placement estimates
     - 748 (worst -34.4 ps)
     - 1,332, 48 resized
     - +6.8 ps
   * - route, margin 2 ps, global routes, after the slew and setup repair
     - 12 (worst -0.08 ps, 0.13 ps in all)
     - 1,953, 200 resized
     - +7.6 ps

On the global routes, before any repair, the fast corner missed hold by up
to 31.4 ps (269.4 ps in all). The slew and setup repair that run first
leave 12 endpoints missing by under 0.1 ps. The hold repair then inserted
1,953 cells and left every endpoint 7.6 ps or more above zero: it keeps
slack in hand at endpoints that already meet the margin, not only at those
that miss. Of the 2,031 cells that the route stage adds, 1,334 lie off the
SRAM inputs. l01 took the margin for the cause; with a margin of 0 the same
stage gave 3,424 cells (trial A below), so the margin is not it.

Trials
------

Each trial ran the route, fix and finish stages, or the tree stage onward,
from the base's own tree-stage database, in a separate worktree and build
folder at 4 threads. The layout tool's hold repair has an option that pads
only the endpoints that miss the margin; it is named, with the two-line
change, in the tools notes under "Hold repair". Counts are ``make
hold-cells``; sign-off figures are ``signoff run signoff/kdb.toml --only
slack,electrical`` on the trial's build.

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells at the SRAM inputs, elsewhere, total
     - placed cells
     - flow's extracted hold before the fix stage
     - sign-off setup, hold (slack, electrical)
   * - release 1.1 flow
     - 1,665, 1,746, 3,411
     - 87,768
     - met
     - +40.0 ps, +6.5 ps (r03, full run)
   * - A: route margin 0
     - 1,662, 1,762, 3,424
     - not counted
     - met
     - not run
   * - B: no hold repair on the global routes; the fix stage repairs what
       misses after extraction
     - 977, 483, 1,460
     - not counted
     - -2.9 ps, repaired
     - not run
   * - C: the route stage pads only the endpoints that miss
     - 977, 495, 1,472
     - 85,829
     - -1.1 ps, repaired
     - +38.1 ps, +3.7 ps, both passed
   * - D: C, and the tree stage pads only the endpoints that miss
     - 645, 354, 999
     - 85,134
     - -9.6 ps, repaired
     - +57.9 ps, +1.2 ps, both passed

Trial C meets both hold targets with 1,939 fewer hold cells and keeps
3.7 ps of hold and 38.1 ps of setup at sign-off. Trial D pads less at the
tree stage too: 999 hold cells in all, and setup rose to +57.9 ps, but it
leaves the fix stage to repair up to 9.6 ps on the routed database, and
only 1.2 ps of hold remain at sign-off. Only the slack and electrical checks
of C and D were run, each in about 19 minutes at 3 jobs beside the release
run; power, IR, DRC, LVS and the rest were not.

Both ECO revisions were built on trial C's base with the same flow (``make
eco_a eco_b``): ECO a with 81 gates and 1 flip-flop, ECO b with 222 gates
and 3 flip-flops, each final netlist proved equal to its patched RTL. Each
counts 977 hold cells at the SRAM inputs and 481 elsewhere. Their sign-off
was not run, so their ECO cell counts against 400 are not known.

Why release 1.1 keeps the padding
---------------------------------

Either change alters every figure of all three revisions: the base's
layout, and with it the starting database of both ECOs. The runs table and
the record check then need a full sign-off of each revision before the
clean-checkout release run, about five hours of runs, which did not fit
beside the release run of this session. Release 1.1 is therefore signed off
with the padding of its tree and route stages as they are, and the hold
target off the SRAM inputs stays on the pending list at 1,746 with this
cause. Trial C is the next step: with full runs of the three revisions, it
is expected to close the target, which only those runs can show.

The trials' builds and their sign-off reports were not kept in the
repository; the excerpts of the route logs are in the tools notes.
