Integration notes
=================

The accelerator carries two ``kdb`` blocks, one per sensor cluster, and both
are the same flat hard macro of 343.98 x 174.15 um. The ports, stream formats
and registers are given in the Lemur-KDB interface, and the derivation of the
outline in the floorplan notes. Release 1.3 comes in four revisions: the
base (``kdb``) with its spare cell clusters (floorplan notes, Spare cells)
and ECO a, ECO b and ECO c (``kdb-eco_a``, ``kdb-eco_b``, ``kdb-eco_c``),
which the ECO revisions document describes.

Release 1.4 changes ECO a, and so ECO b and ECO c, in their pivot alone
(the ECO revisions document, Release 1.4). Its base is release 1.3's. The
figures of the ECO revisions below are release 1.3's. Release 1.4's release
run r11 made the views of all four revisions again and checked them, and
its sign-off figures of the ECO revisions differ from release 1.3's by at
most 1.6 ps in setup and 0.1 ps in hold and port skew, and ECO a adds one
flip-flop to its scan chains.

Each figure below names the section of the Lemur-KDB specification or
interface, or the run of the runs table, that it comes from. Build and
sign-off figures of release 1.3 come from its release run r09: one
``make signoff`` with the release bars built all four revisions from a
clean checkout of commit e8e04f1 and signed each of them off. The base
revision's layout is the one of run r08, byte for byte. The all-port
comparison of the timing models was not repeated, and its figures are
release 1.1.1's (commit 08ae0f5, run r05), as the text marks. The outline,
pins, pin order, macros and power grid are those frozen with the RTL, so the
figures on them equal release 1.0's (run r02).

Placement and pins
------------------

Place the block so that its west edge faces the voxel filter and its east
edge the neighbor-search engine. The input stream enters on the west edge and
the result stream leaves on the east edge, both in the band above the macro
row. APB, scan, the clocks and the resets are on the north edge, with the two
clocks at its middle. The south edge has no pins (specification, Floorplan).

The positions in the table are measured from the die's south-west corner.
The ECO revisions keep every pin, its layer and the pin order, as their
frozen checks show (r09).

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span (um)
   * - ``s_axis_*``
     - 291
     - west
     - M4
     - y 87.28 to 168.97
   * - ``m_axis_*``
     - 293
     - east
     - M4
     - y 87.28 to 115.31
   * - ``apb_*``, ``scan_*``, ``rst_n``, ``presetn``
     - 117
     - north
     - M5
     - x 5.10 to 338.80
   * - ``clk``, ``pclk``
     - 2
     - north
     - M5
     - x 170.80 and 173.20
   * - ``VDD``, ``VSS``
     - 16 straps each
     - top face
     - M9
     - see Supply

The pin order of all 703 signal pins, edge by edge with each pin's centre and
layer, is in ``doc/kdb_pin_order.txt`` (see Views).

The block routes its signals on M2 to M7. M8 and M9 hold its power mesh, and
its supply pins are the M9 straps, so your grid joins it from above. Keep chip
routing off M8 and M9 over the block.

Supply
------

The M9 straps run north-south over the full core height and alternate
between VSS and VDD. They are laid by the power grid script
(``flow/pdn.tcl``), and the table gives them as they stand in the final
layout of release 1.1.1 (r05). The frozen checks of r09 found M8, V8 and M9
of every ECO revision equal to the base's.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - straps
     - 16 VDD and 16 VSS
   * - width
     - 1.6 um
   * - pitch of the straps of one net
     - 21.6 um
   * - gap from a VSS strap to the VDD strap east of it
     - 2.0 um
   * - first strap centres from the west die edge
     - VSS at 7.56 um, VDD at 11.16 um
   * - extent
     - y 2.15 to 172.00 um

Connect your grid to all 32 straps. The block's IR drop was found with an
ideal supply on each of the 16 pin shapes of each net, so the figure covers
the block's own grid and holds only when every strap is fed.

The specification (Floorplan) sets a static drop of at most 2% per rail. Read
that limit as the budget of the whole path from the chip's supply to the
cells, so the drop in your grid up to the straps adds to the block's own. At
0.7 V the limit is 14 mV.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - source
   * - limit per rail
     - 2% (14 mV)
     - 2% (14 mV)
     - specification, Floorplan
   * - drop in the block's own grid, worst of the four revisions
     - 0.85% (5.92 mV)
     - 0.79% (5.50 mV)
     - r09
   * - left to the chip's grid at the straps
     - 1.15% (8.08 mV)
     - 1.21% (8.50 mV)
     - limit less the block's drop
   * - power on the workload, TT, release 1.3
     - 100.41, 100.49, 100.49 and 100.49 mW
     -
     - r09, base, ECO a, ECO b and ECO c

The power that sign-off reports is three parts, and only the last is the
logic's. For the IR analysis the specification's limits add each SRAM's
full-activity power (4.0, 2.5 or 1.8 mW) to the power of its view, so read the
total as a supply budget, not as the block's dissipation on the workload.

.. list-table::
   :header-rows: 1

   * - part of the power on the workload, TT
     - r05 base (release 1.1.1)
     - r06 base (release 1.2)
     - r09 base (release 1.3)
   * - SRAM full-activity figures that sign-off adds (specification,
       Floorplan)
     - 40.30 mW
     - 40.30 mW
     - 40.30 mW
   * - SRAM views
     - 33.93 mW
     - 33.93 mW
     - 33.93 mW
   * - standard cells
     - 26.44 mW
     - 26.80 mW
     - 26.18 mW
   * - of which spare cells
     - none
     - 0.065 mW
     - 0.064 mW
   * - total
     - 100.67 mW
     - 101.03 mW
     - 100.41 mW

The release 1.1.1 split is from run r05, the release 1.2 split from run r06
and the release 1.3 split from run r09, all by ``make power-split``. In
release 1.3 the standard cells take 10.74 mW in the flip-flops, 5.36 mW in
823 clock buffers, 1.07 mW in the clock gates, 1.53 mW in 3,612 setup
buffers, 3.47 mW in port and slew buffers, 0.16 mW in hold buffers, 0.93 mW
in flip-flop output inverters and 2.85 mW in the other logic (run c02
compares a base without the setup buffers).

Clocks
------

``clk`` and ``pclk`` are asynchronous. They meet only in two handshakes whose
request and acknowledge pass two-flip-flop synchronizers (specification,
Clocks and resets), so the block needs no phase relation between them.
``pclk`` must run for a tile to be built.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - setup, hold uncertainty
     - source
   * - ``clk``
     - 1.067 GHz
     - 937 ps
     - 28 ps, 8 ps
     - specification, Timing budgets
   * - ``pclk``
     - 200 MHz
     - 5.0 ns
     - 150 ps, 8 ps
     - specification, Timing budgets
   * - both in scan shift
     - 100 MHz
     - 10 ns
     - as above
     - specification, Clocks and resets

The port budgets below count from the mean arrival of the clock at the
block's registers, not from the clock pin. The table gives that arrival. In
the release 1.3 base the port registers of ``clk`` are clocked within
26.0 ps of it at SS, within the limit of 46.9 ps (5% of the period), and
those of ``pclk`` within 0.7 ps (r09). The ECO revisions keep the base
revision's clock tree, and their ``clk`` port registers are clocked within
25.9 ps (ECO a), 26.0 ps (ECO b) and 26.0 ps (ECO c) of the same mean
(r09). Release 1.1.1 held them within 34.4 ps (r05, whose cause run r06
traces), and release 1.0, without clock gates, within 14.2 ps (r02).

.. list-table::
   :header-rows: 1

   * - mean arrival after the clock pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 297 ps
     - 220 ps
     - 180 ps
   * - ``pclk``
     - 76 ps
     - 54 ps
     - 43 ps

These are the base revision's sign-off figures in r09.

Resets
------

Both resets are active low, asserted asynchronously and synchronized inside
the block by two flip-flops, so you can drive them straight from the chip's
reset controller. The block's other flip-flops have synchronous resets or
none, so both clocks must run for the whole reset. A reset takes effect at
the second rising edge of its clock after the pin falls, and ends at the
second rising edge after it rises. Either reset can be applied alone, and the
interface document (Resets) gives what each does.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - source
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles (7.5 ns)
     - interface, Resets
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles (20 ns)
     - interface, Resets

To return the block to its state after power-up, hold both low together,
each for at least its minimum length.

Port budgets
------------

The chip's side of a port, from the launching register to the pin or from
the pin to the capturing register, must fit the budget in the table. The
block's side takes what is left of the period after the budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chip's side
     - left inside the block
     - source
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``,
       ``s_axis_tlast`` in, ``s_axis_tready`` out
     - ``clk``
     - 375 ps
     - 534 ps
     - specification, Timing budgets
   * - ``m_axis_tready`` in, the other ``m_axis`` ports out
     - ``clk``
     - 609 ps
     - 300 ps
     - specification, Timing budgets
   * - ``apb_*``, in and out
     - ``pclk``
     - 2.5 ns
     - 2.35 ns
     - specification, Timing budgets
   * - ``rst_n``
     - ``clk``
     - 375 ps (40% of the period)
     - 534 ps
     - functional constraints
   * - ``presetn``
     - ``pclk``
     - 2.0 ns (40% of the period)
     - 2.85 ns
     - functional constraints

The constraints apply each budget as the maximum input or output delay of
the port's clock, referred to the register whose clock arrives nearest the
mean, and take 0 as the minimum delay. Hold was therefore checked with
nothing added outside the block, so the chip's side must not be faster than
0 ps from that same arrival. Every input was timed driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 8 fF. The timing models
of ``make views`` leave the driving cell out, so your own drivers are timed
in its place.

Hold across the block's edge is yours to meet. The timing models carry the
block's own hold requirement at each input and the minimum delay of each
output, both counted from the ``clk`` pin with the block's clock tree
inside them. The block was signed off with 8 ps of hold uncertainty on
``clk`` (specification, Timing budgets). The paths into and out of the
block are the chip's, so time each of them with the models and your own
hold uncertainty. Skew at the block's clock port, the difference
between your clock's arrival at the block's ``clk`` pin and at your
registers that launch or capture across the edge, comes straight off that
hold, so keep the arrival at the ``clk`` pin within the one that you timed
the views with. The worst hold slack inside the block at FF is 1.5 ps in
the base, 1.5 ps in ECO a, 1.5 ps in ECO b and 1.5 ps in ECO c (r09), found with
the block alone. It is small because the route stage pads only the endpoints
that miss its margin, with 577 hold cells at the SRAM inputs and 926
elsewhere in every revision (r09). Treat it as fixed, not as margin for the
chip. Flat timing in the chip, with your parasitics at the block's edge, can
read hold inside the block a few ps worse (r05, Weaknesses). No run has
measured that loss, so time hold inside the block again in your flat
timing.

The result stream leaves 300 ps inside the block, so every ``m_axis`` output
comes from a flip-flop at the east edge and ``m_axis_tready`` reaches only
the read pointer of the drain's output buffer. Keep the chip's side of
``m_axis``, its wires and the search engine's registers included, within
609 ps.

Scan
----

Every flip-flop is on one of 16 scan chains (specification, Test). Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 shift on
``clk`` and chain 15 on ``pclk``, and no chain crosses between the clocks,
so the two shift clocks need no phase relation. From release 1.2 the chains
of ``clk`` also hold the base's 49 spare flip-flops (floorplan notes, Spare
cells), so the base has 19,239 scan flip-flops for its 19,190 registers.

Hold ``scan_en`` high for the whole shift and run both clocks at 10 ns.
``scan_en`` also drives the test enable of every clock gate, so the gated
registers shift with the rest. Tie ``scan_en`` low in functional use, where
the functional constraints hold it at 0 and ``scan_out`` reads 0. In the
shift constraints every port takes 4.0 ns (40% of the period) outside the
block.

The chains are stitched again after the clock tree in the order of their
clock leaves. The lengths come from the chain lists that the tree stage and
each ECO write (``cts/scan_chains.txt``) in the build of r09. ECO c adds no
flip-flop and keeps ECO b's chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - base
     - ECO a
     - ECO b
     - ECO c
   * - 0 to 4, 6 to 8
     - ``clk``
     - 1,276
     - 1,276
     - 1,276
     - 1,276
   * - 5
     - ``clk``
     - 1,276
     - 1,277
     - 1,277
     - 1,277
   * - 9
     - ``clk``
     - 1,275
     - 1,275
     - 1,276
     - 1,276
   * - 10, 14
     - ``clk``
     - 1,275
     - 1,275
     - 1,275
     - 1,275
   * - 11
     - ``clk``
     - 1,275
     - 1,299
     - 1,299
     - 1,299
   * - 12
     - ``clk``
     - 1,275
     - 1,277
     - 1,277
     - 1,277
   * - 13
     - ``clk``
     - 1,275
     - 1,282
     - 1,282
     - 1,282
   * - 15
     - ``pclk``
     - 105
     - 105
     - 107
     - 107
   * - all
     -
     - 19,239
     - 19,273
     - 19,276
     - 19,276

A full load takes 1,276 shift cycles in the base and 1,299 in the ECO
revisions. ECO a and ECO b put each new flip-flop into the chain of a
neighbour on the same clock, so no chain end moves. The ASAP7 scan
flip-flop has only an inverted output, so a chain of odd length returns the
inverse of the data shifted in. ``make scan-shift`` on the final netlists
of r09 reported chains 9 to 15 as inverting in the base, 5, 9 to 12, 14
and 15 in ECO a, and 5, 10 to 12, 14 and 15 in ECO b and ECO c.

Estimates
---------

The kit's SRAM views are typical only. They serve every corner with a 10%
derate, twice the standard one (specification, Timing budgets), so these
figures are estimates:

- the slack of every path that starts or ends at an SRAM, at SS and FF, and
  the timing model arcs that pass through one (no port path of the block
  does),
- the power on the workload (100.4 mW in the release 1.3 base, r09), whose
  SRAM share is only what the views and the sign-off settings give, and
  which leaves out glitches because its activity comes from a simulation
  without cell delays (e01),
- the IR drop (0.85% on VDD, r09), which rests on that power.

Views
-----

``make views`` writes the hand-off views of every revision to
``build/views/REVISION``, and ``make signoff`` builds them beside its first
sign-off run. The LEF abstract, the constraints and the pin order are the
base revision's, since the ECO revisions keep its outline, pins and clock
tree. In r09 the read-back of the base's constraints agreed with the
sign-off report within 1.7 ps in every mode and corner, and every timing
model of the four revisions was within 2 ps of its routed design, or below
it, at the 52 port checks of ``make port-arcs``. The all-port comparison and
the figures below that name r05 are release 1.1.1's, and one is release
1.0's (r02).

.. list-table::
   :header-rows: 1

   * - view
     - ``kdb``
     - ``kdb-eco_a``, ``kdb-eco_b``, ``kdb-eco_c``
   * - GDS, netlist, SPEF
     - yes
     - yes
   * - routed database and DEF
     - (``build/final``)
     - yes
   * - timing model
     - SS, TT, FF
     - SS, FF
   * - LEF abstract
     - yes
     - the base revision's
   * - constraints, functional and scan shift
     - ``kdb_func.sdc``, ``kdb_shift.sdc``
     - the base revision's
   * - pin order
     - ``kdb_pin_order.txt``
     - the base revision's

The pin order lists every signal pin edge by edge, with its position, centre
and layer. The finishing stage writes it, and its committed copy,
``doc/kdb_pin_order.txt``, is held equal to the one just built by each
revision's sign-off.

The SPEF comes from the open extraction with the kit's via resistances,
which gives the same parasitics as sign-off. Each timing model is written in
a session with that corner alone, so that the fast model never takes the
slow clock-to-output, and from constraints without the port driving cell,
which you give yourself. The delay arcs hold no derate, so apply your own 5%
OCV to them as to any cell. The setup and hold constraint arcs already carry
the writing session's 5% OCV (the ``m_axis_tready`` rising hold arc of the
r02 SS model is 113.66 ps, against 113.62 ps with the derate and 96.57 ps without it
on the routed netlist). OpenSTA derates check arcs only under
``set_timing_derate -cell_check``, so leave that out, or the derate counts
twice.

The constraints stand alone. Each holds values and object names only, with
no variable, procedure or sourced file, and the port budgets are referred to
a register clock pin whose arrival lies near the mean at both SS and FF.
``make readback`` times each mode at SS and FF in a fresh OpenSTA session
from the netlist, SPEF and constraints of the views, and holds the worst
setup and hold slack within 2 ps of the sign-off run. OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, so in scan
shift the read-back holds ``scan_en`` at its loads instead of the port; do
the same in your own shift-mode timing, or the gated registers go untimed.

``make port-arcs`` compares each timing model with its routed netlist at
13 ports (the first and last data bits, valid and ready of each stream, and
five APB ports), and ``make port-arcs ARCS_PORTS=all`` at all 666 stream and
APB ports, each edge apart, under the same clocks, 8 fF loads, derates and
zero external delays. It fails where a model gives more than 2 ps more
slack than the routed netlist. A model that gives less is pessimistic and is
listed. Run on the seven models of release 1.1.1 (r05, base at SS, TT and
FF, ECO a and ECO b at SS and FF) at every stream and APB port, no model
gave more than 0.1 ps more slack than its routed netlist. The 28 bits of
``s_axis_tkeep`` other than each point's first and ``apb_pwdata[31:2]``
reach no register, and have no path in the model or the netlist.

The models can give a worse hold slack than the routed netlist. The model
writer treats two inputs of one gate that carry the same signal as switching
together, which makes their early delays shorter than OpenSTA's separate
arcs. Synthesis leaves such inputs on many AO and OA gates, and on the
output multiplexers of the result stream, whose select and its inverse both
reach one gate. Every output behind such a gate has
``behind_joint_inputs : true`` in the model, 62 of them in the r05 models
(54 bits of ``m_axis_tdata`` and 8 of ``m_axis_tkeep``). Only early times
are affected, so setup from the models agrees with the netlist within
1 ps. The APB inputs at TT and FF in the table below are also pessimistic,
and their cause was not traced. The worst cases over every stream and APB
port and each edge of the release 1.1.1 base models (r05), at zero
external delay and 8 fF loads, are:

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - check
     - model (ps)
     - routed netlist (ps)
     - difference (ps)
   * - SS
     - ``m_axis_tdata[252]``
     - hold, rising output
     - 346.3
     - 356.8
     - -10.5
   * - SS
     - ``m_axis_tdata[200]``
     - hold, rising output
     - 347.2
     - 357.0
     - -9.8
   * - TT
     - ``apb_pwrite``
     - hold, falling input
     - 26.7
     - 31.9
     - -5.2
   * - TT
     - ``m_axis_tdata[252]``
     - hold, rising output
     - 254.0
     - 259.1
     - -5.1
   * - FF
     - ``apb_penable``
     - hold, falling input
     - 17.0
     - 20.7
     - -3.7
   * - FF
     - ``m_axis_tdata[132]``
     - hold, falling output
     - 210.2
     - 212.5
     - -2.3

The release 1.1.1 models of ECO a and ECO b (r05) give the same
differences at these checks within 0.1 ps, and ECO b's FF model also 3.7 ps
at ``apb_paddr[5]``. If a hold check at the chip fails by no more than these
figures at one of these ports, time it flat with the views' netlist and SPEF
before you add delay.

The model writer leaves out exceptions that name an endpoint, which here are
the bounds between the two clocks' registers. A port path that crossed the
clocks would therefore stand in a model without its bound; none of the
compared ports has one.
