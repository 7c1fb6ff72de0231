f01: first routed layout and first full sign-off run
====================================================

The RTL at 1348350 was taken through the whole flow (``make finish``, 8
threads, 1 min 26 s to the routed database and 1 min 6 s to the GDS) and the
sign-off command ran every check on it (``signoff run signoff/kdb.toml``, 4
cores, 62 minutes). This is the first time every class of check was seen.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - placement, ideal clocks
     - WNS -13.6 ps, TNS -161 ps
     - not timed
     - 50% utilization
   * - clock tree, after repair
     - met
     - met
     - 3,325 hold cells, 761 clock buffers
   * - global route
     - met after repair
     - met after repair
     - no overflow
   * - detailed route, extracted
     - +22.3 ps
     - +8.4 ps
     - 0 router markers, 105,623 cells

The run gave 25 checks passed and four failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 58 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 113 crossings with no [[crossing]] entry
   FAIL  drc          fail rule/M6.W.2: 463 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 73 of 'Min. enclosure of V7 by M7 ... : 11nm'
   ERROR record       (no runs/signoff.csv yet)
   SIGNOFF FAIL kdb (not signed off): 25 passed; failed: structure, crossings, drc, record

The first two are configuration. The 58 unread inputs are the reserved write
data bits and the byte keeps that the specification leaves unread, and the
crossings are the two handshakes' synchronizers and hold registers. Both are
now listed with their reasons in ``signoff/kdb.toml``. The record needs a run
with ``--record``.

The DRC markers are real. They lie on the power grid's via stacks from the M5
straps up to the 1.6 um M8 straps: each stack lands an M6 pad as high as the
M8 strap, over the 0.64 um that the deck allows on M6, and the M7 pads miss
the V7 enclosure. The deck ran on 126 of the die's 630 windows, so the whole
die holds about five times as many. The grid's stacks are being rebuilt with
legal intermediate straps. The items stand in ``signoff/pending`` until then.

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF
     - +25.7 / +121.0 / +162.2 ps
   * - hold slack, FF / TT / SS
     - +8.1 / +15.7 / +16.9 ps
   * - clock latency and skew, SS
     - 230.5 ps, 35.5 ps
   * - port skew, clock slew at TT
     - 13.0 ps, 26.4 ps
   * - power on the workload
     - 108.6 mW, of which 74.3 mW the SRAMs at full activity
   * - static IR drop
     - 0.80% (5.6 mV)
   * - coverage, lines and branches
     - 99.8%, 99.0%
   * - mutants caught, all and control
     - 96.7%, 90%
   * - die, core
     - 343.98 x 174.15 um, 339.66 x 169.83 um
   * - wire length
     - 1.25 m on M2 to M7, none above

The two mutants that survive both change nothing at the ports. One makes the
sequencer's deepest-node tracker take every new child's depth, which is
always the deepest so far because children are made level by level. The
other sets the node table's write enable while idle or loading, when its
chip enable is low. Neither can be caught by a test.

The SRAM timing and power views are typical only, so the slack and IR figures
that involve the macros are estimates.
