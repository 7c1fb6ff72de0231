h01: hold cells of the routed base revision
===========================================

Hold cells by cause
-------------------

The hold cells of the base revision were sorted by the endpoints that they
pad, in a finished build of commit 67f9249 from a clean checkout. The
routed database of the fix stage was read, which is the one that the
ECO revisions start from. The fix stage passed the routed design through
unchanged, so the figures are those of routing.

Hold repair names every buffer that it inserts ``hold<N>``, a prefix that
the clock tree (``clkbuf_*`` and the SRAMs' ``*_clock_buffer``) and the
setup and design repairs (``rebuffer*``, ``load_slew*``, ``input*``,
``output*``) do not use. The source type does not tell them apart, since
the hold cells and 14,056 cells of the clock tree and the other repairs
are all marked ``TIMING``. The database holds 6,042 hold cells, as the flow's prefix count
gave in run f04: 4,042 BUFx2_ASAP7_75t_R and 2,000 BUFx4_ASAP7_75t_R.

Each cell's fan-out is followed through buffers and inverters to its
endpoints. Inverters must be followed as well, because 1,675 of the cells
feed the polarity inverter on a scan flip-flop's QN, and that inverter
drives the SRAM inputs together with AND-OR gates. An SRAM input pin counts
as an SRAM input, a flip-flop's SI pin or a chain's scan output port as a
scan path, and a D pin or another output port as a functional path. A gate
input is no endpoint, so it decides only for a cell that reaches no
endpoint at all (46 cells, counted as functional). A cell with endpoints
of more than one cause is counted as mixed. The script fails on a hold cell
with an unconnected output or no load, a clock pin in its fan-out, an SI
pin of a flip-flop on no chain, a name or master it does not expect, an
unread line of the chain list, or a total that differs from the database's
count. It was seen to fail on a copy of the clock tree database in which
the output of ``hold20192`` had been disconnected::

   ERROR: hold cells: hold20192 has an unconnected output
   make: *** [Makefile:164: hold-cells] Error 1

.. list-table::
   :header-rows: 1

   * - cause
     - after the clock tree
     - after routing (fix stage)
     - added by routing
   * - SRAM inputs
     - 1,818 (49.6%)
     - 2,350 (38.9%)
     - 532
   * - scan paths
     - 1,586 (43.3%)
     - 2,998 (49.6%)
     - 1,412
   * - functional paths
     - 259 (7.1%)
     - 686 (11.4%)
     - 427
   * - mixed
     - 0
     - 8 (0.1%)
     - 8
   * - total
     - 3,663
     - 6,042
     - 2,379

The 8 mixed cells after routing reach functional and scan endpoints (7) or
scan and SRAM endpoints (1). The routed cells pad 1,013 SRAM input pins,
2,467 SI pins and 314 D pins, and none stands before an output port.

With ``HOLD_TIMING=1`` the script also finds the worst hold path through
each cell at the fast corner, on extracted parasitics after routing and on
placement estimates after the clock tree, and compares its endpoint with
the cell's cause. After the clock tree all 3,663 agree. After routing
6,031 of the 6,034 cells with a single cause agree. The other three
(``hold23852``, ``hold23902`` and ``hold24556``) reach SI pins and gate
inputs, and their worst paths run through the gates to D pins
(``u_drain.capture_total[1:0]``, ``u_partition.tag_access[41]``). Of the
mixed cells, the timer puts 4 on scan paths, 3 on functional paths and 1 on
an SRAM input. The commands, with the script of commit 22ffee4, were::

   make hold-cells BUILD=<build of 67f9249> THREADS=2 HOLD_TIMING=1
   make hold-cells BUILD=<build of 67f9249> THREADS=2 HOLD_STAGE=cts HOLD_TIMING=1

Read with ``HOLD_STAGE=final``, and with ``LAYOUT`` set to the layout folder
of ECO a and of ECO b, the same build gives the same 6,042 cells and the
same table. The ECO fix stages repaired setup alone.

The count covers inserted buffers only. The cells that hold repair resized
(93 resizings after the clock tree and 1,043 during routing, by the stage
logs) are not counted. The hold slack that each cell buys was not measured, and no
cell was taken out to see whether it is still needed. The timer check looks
only at the worst path through each cell, while a cell can pad several
endpoints. The ECO and final databases were not checked against the timer,
and the route stage's database was not read on its own. The SRAM hold
requirement comes from the typical macro view, so the SRAM share is an
estimate.
