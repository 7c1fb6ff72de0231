Lemur-KDB specification
=======================

Lemur-KDB is the streaming k-d tree builder of a lidar perception
accelerator. It takes a tile of up to 2,048 points from the voxel filter,
builds a k-d tree over it by recursive median partitioning, to a leaf size of
16 and at most seven levels deep, and streams the tree and the reordered
points to the neighbor-search engine. The accelerator carries two of these
blocks, one per sensor cluster.

The block is one flat hard macro ``kdb`` in ASAP7, clocked at 1.067 GHz, with
11 SRAM macros and about 50,000 standard cells. Its ports, stream formats and
registers are given in the Lemur-KDB interface document, which is part of
this specification. This document says how the block builds the tree, how it
is built in hardware, and how it is clocked, reset, tested and laid out.

Operation
---------

A tile passes through three phases, and one tile is in flight at a time.

1. **Load.** The loader takes four points a beat, assembles rows of eight
   points, writes them to side A in arrival order and keeps the bounds of
   the tile.
2. **Build.** The tree is built level by level. Each level reads every point
   from one side and writes it to the other.
3. **Drain.** The drain sends one beat for each node, then the points leaf
   by leaf.

Point storage
-------------

Points are kept in eight 256 x 128 SRAM banks, two points a word. Banks A0 to
A3 form side A and banks B0 to B3 side B. A point address p (0 to 2,047) lies
in row p/8, bank (p/2) mod 4 and half p mod 2 of each side, half 0 in bits
63:0. A row is therefore one word in each of the four banks of a side, and it
holds eight consecutive addresses: the point at row offset o lies in bits
64 o + 63 to 64 o of the 512-bit row. The macros have no write mask, so every
write is a whole row of eight points. Slots past the last point of the tile
hold no defined value and are never sent.

Building the tree
-----------------

Nodes
~~~~~

A node is a range of consecutive point addresses, [start, start + count), on
the side that the current level reads. The root holds the whole tile, with
start 0. Both children of a node lie inside its range, the left child first,
so every subtree stays contiguous and a node's range never moves.

Every node has a reversed flag. The points of a node that is not reversed are
stored in arrival order from its start upwards. Those of a reversed node are
stored in arrival order from its last address downwards. The arrival order of
a child is the order in which its points arrived at the tile, so every node is
read in that order: a reversed node from its last row down, and in each row
from lane 7 down to lane 0.

Leaf test
~~~~~~~~~

A node is a leaf when any of these holds:

- its count is at most 16 (the leaf size),
- its depth is 7,
- its split sends every point to one side.

The first two are known when the node is created. The third is known after
the node is partitioned. In the base revision it happens only when the node's
range is zero on all three axes, where every point equals the pivot.

Levels
~~~~~~

The frontier is the list of nodes that have no children, in address order. At
the start it holds the root. A level walks the frontier in order and, for each
node, does one of two things:

- A leaf is copied: its points are written to the same addresses on the other
  side, in arrival order from its start upwards, so that it is no longer
  reversed.
- Any other node is sampled, its pivot is found, and it is partitioned into
  two children. The children take its place in the next frontier, left first.

The tile is finished when a level leaves only leaves in the frontier.
The tree is then complete, and every point lies on the side that the last
level wrote (side A if no level ran, because the root was already a leaf).

Node ids are given in creation order, root 0, left child before right child,
so a tree has at most 255 nodes and 128 leaves. Leaf ids are given in address
order of the final frontier.

Widest axis and bins
~~~~~~~~~~~~~~~~~~~~

The node's bounds are the minimum and maximum of x, y and z over its points.
The split axis a is the one with the largest range, max minus min, the lowest
axis (x, then y, then z) winning a tie. Let min and max be the bounds on that
axis, and range = max - min.

The bin width w is 2\ :sup:`k`, with k the smallest value for which
range >> k is less than ``BINS``, the number of bins per lane. A value v lies
in bin (v - min) >> k, so the bins run from 0 to ``BINS`` - 1 and every point
of the node falls in one.

Sampling
~~~~~~~~

Let r0 and r1 be the first and last rows that hold points of the node. The
sample rows are r0, r0 + 2, r0 + 4 and so on up to r1, and the samples are the
points of half 0 (even addresses) of those rows that lie inside the node. The
sample unit bins them in four lanes, one per bank, so it takes one row a
cycle. The histogram is the sum of the four lanes. Its total S is at least 1
for any node of more than 16 points. The order of the samples does not
matter.

Pivot
~~~~~

The pivot p is a value on the split axis, and a point goes left when its
coordinate is at most p. Let H(j) be the sampled count of bin j and P(j) the
prefix count H(0) + ... + H(j), with P(-1) = 0.

1. The median bin m is the first bin for which 2 P(m) >= S.
2. There are two candidates. The upper edge pu = min + (m + 1) w - 1 sends
   bins 0 to m left. The lower edge pl = min + m w - 1 sends bins 0 to m - 1
   left.
3. The preferred candidate is the upper edge when 2 P(m) - S <= S - 2 P(m-1),
   otherwise the lower edge, so the nearer of the two prefix counts to half
   the samples wins and a tie goes to the upper edge.
4. A candidate is legal when min <= p < max. The preferred one is taken when
   it is legal, otherwise the other.
5. When range is zero neither is legal, and p = min.

When range is above zero one candidate is always legal, because pu is
illegal only when max lies in bin m and pl only when m is 0, and both happen
together only when range < w, which the choice of k rules out. A legal pivot
sends the node's minimum left and its maximum right, so both children hold
points. Example: x alternating 10 and 11 with y = z = 0 gives range 1, w = 1,
every sample in bin 0, m = 0, pu = 10 (legal) and 1,024 points each way.

Partition
~~~~~~~~~

The node's points are read in arrival order. A point goes left when its
coordinate on axis a is at most p, and right otherwise. Left points are
written in arrival order from the node's start upwards. Right points are
written in arrival order from the node's last address downwards, so the right
child is reversed and the left child is not. The split is stable: each child
keeps the arrival order of its parent.

The child bounds are the minimum and maximum of the points that went each
way. Children have the parent's depth plus 1.

When every point goes one way, the node becomes a leaf and no child is made.
Its points then lie as a copy would leave them when all went left, or in
reverse when all went right, and its reversed flag says which.

Tables
~~~~~~

Three single-port tables hold the tree. Their entries are the ones sent in the
node beat, whose fields are given in the interface document.

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - address
     - entry
   * - node table
     - 256 x 64
     - node id
     - split value and axis, children or leaf id, start, count, leaf,
       reversed, depth
   * - bounds table
     - 256 x 128
     - node id
     - minimum and maximum of x, y and z, 96 bits used
   * - leaf table
     - 256 x 32
     - frontier slot
     - start, count, reversed and node id of one frontier node

The leaf table holds two frontier lists of 128 slots, at addresses 0 to 127
and 128 to 255. A level reads the current frontier from one half and writes
the next frontier to the other, so the final frontier, which holds only
leaves, is the list of buckets in leaf id order. Each level rewrites the node
entry of every node of the next frontier, because a leaf's id and reversed
flag change when it is copied and when new leaves appear before it. The leaf
id of a leaf's node entry is its slot in the list that the level writes,
which for the final frontier is its position among the leaves.

Result
~~~~~~

The drain sends one node beat per node id, then the points of each leaf in
leaf id order and in arrival order within the leaf. The node beat's leaf entry
is the leaf table's slot for that leaf. The formats are in the interface
document.

A tile of 0 points gives one node beat, a leaf root with a count of 0 and
zero bounds, and no point beats. A tile of 1 to 16 points gives a leaf root
and its points in arrival order.

Leaf sizes
~~~~~~~~~~

With the nearer-edge rule, the left child of a uniformly random node takes
close to half its points. For 2,048 uniform random points the reference model
gives the leaf sizes in the table below (tile seeds 1 to 20,
``model/kdb_model.py --stats``).

.. list-table::
   :header-rows: 1

   * - BINS
     - leaves
     - smallest
     - mean
     - largest
     - 1 to 8
     - 9 to 16
     - 17 to 24
     - 25 and over
   * - 16
     - 2,511
     - 1
     - 16.31
     - 43
     - 9.7%
     - 45.4%
     - 34.1%
     - 10.9%
   * - 32
     - 2,496
     - 2
     - 16.41
     - 47
     - 9.6%
     - 44.7%
     - 35.2%
     - 10.5%
   * - 48
     - 2,503
     - 2
     - 16.36
     - 48
     - 9.6%
     - 45.7%
     - 34.1%
     - 10.6%

Leaves above 16 points are depth-7 nodes. The model's worst cycle estimate
over the same tiles is 5,363, 5,360 and 5,365 cycles at 16, 32 and 48 bins.

Hardware
--------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - loader
     - ``kdb_loader``
     - takes four points a beat, assembles rows of eight, writes side A,
       counts the tile and keeps the root bounds
   * - sampler
     - ``kdb_sampler``
     - bins the samples of a node in four lanes of ``BINS`` counters
   * - pivot
     - ``kdb_pivot``
     - sums the lanes, finds the median bin by prefix sum and picks the edge
   * - partition datapath
     - ``kdb_partition``
     - reads eight points a cycle, compares, compacts left and right points
       into staging buffers, writes full rows and accumulates child bounds
   * - level sequencer
     - ``kdb_sequencer``
     - walks the frontier, decides leaves and writes the three tables
   * - drain
     - ``kdb_drain``
     - sends the node beats, then the point beats, through a two-entry
       output buffer
   * - registers
     - ``kdb_apb_regs``
     - APB slave on ``pclk``
   * - crossing
     - ``kdb_cdc``
     - configuration pull and status push between ``pclk`` and ``clk``
   * - wrappers
     - ``kdb_sram_256x128``, ``kdb_sram_256x64``, ``kdb_sram_256x32``,
       ``kdb_clock_gate``, ``kdb_sync``, ``kdb_reset_sync``
     - SRAM macros, the ICG cell and synchronizers

The sizing parameter ``BINS`` (16 to 48) sets the histogram bins per lane. It
moves the cell count and leaves the throughput within its limit across the
whole range. It is set to 16, the value whose trial synthesis came nearest
the cell estimate, as the runs table records.

SRAM access
~~~~~~~~~~~

Every SRAM input comes straight from a flip-flop, and every read is captured
in a flip-flop when it arrives at the datapath. The SRAM gives read data 218
ps after the clock in its typical view, 240 ps with the 10% derate, which
leaves too little of the 937 ps period for logic in the same cycle.

Partition datapath
~~~~~~~~~~~~~~~~~~

The partition runs in five stages: read, register and axis select, compare,
count and slot, scatter and row write. Each cycle it reads one row of the
source side, eight points, and masks the points that lie outside the node.
For a reversed node the rows are read from the last down and the lanes from 7
down to 0.

The compare stage produces a less-than and an equal flag for each lane,
separately, and sends a lane left when it is less than or equal to the pivot.
A left point and a right point are each given a slot by a prefix count over
the lanes going their way. Each side has a staging buffer of 24 points, three
rows, aligned to the destination rows. A row is written when it is full, one
row write a cycle over the four destination banks, the left buffer first when
both hold a full row.

The only single-cycle loop is the fill count and write pointer of each
staging buffer, which adds the popcount of one 8-bit mask. The scatter
crossbars take their selects from a register, and the child bounds are
reduced over eight lanes in a registered tree.

Two rows of a node are shared. Its first row can hold points of the node
before it, and the row that holds its last address is opened by its first
right points and holds points of the node after it. That row moves at the end
of the node into an 8-point boundary-row register, which seeds the next
node's left buffer. The row where the left and right pointers meet is merged
from both buffers. A row is written once all eight of its points are known,
and only the last row of the tile may be written with slots past the last
point. The 24 slots cover the open rows and one lost write cycle.

Pivot timing
~~~~~~~~~~~~

The sequencer fetches the next node's table entries during the current
partition. From a node's last sample read to its first partition read with
the new pivot at most 10 cycles pass. The design takes 9, because the pivot's
prefix sum needs seven stages at the slow corner. No node costs more than one
dead cycle beyond that gap.

Cycle budget
~~~~~~~~~~~~

A node of n points spans at most ceil(n/8) + 1 rows, and sampling takes half
of them. A full tile needs 512 beats to load, seven levels and a drain of 255
node beats and 512 point beats.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles at a gap of 9
   * - load
     - 512
   * - levels 0 to 6 (395, 408, 432, 480, 576, 768, 1,152)
     - 4,211
   * - drain
     - 767
   * - latency and level changes
     - 60
   * - total
     - 5,550 (limit 6,000)

Each cycle of gap costs one cycle for each node that is split, 127 for a full
tree, so the total is 5,423 at a gap of 8 and 5,677 at the limit of 10. The reference model's estimate and the
workload run's ``tile_cycles`` figure are recorded in the runs table.

Clocks and resets
-----------------

``clk`` (937 ps) and ``pclk`` (5.0 ns) are asynchronous. Both run in scan
shift at 10 ns.

Each domain has its own reset synchronizer (``kdb_reset_sync``), two
flip-flops without reset whose input is the raw reset. Every other flip-flop
has a synchronous reset or none, because the ASAP7 scan flip-flops have no
asynchronous reset. The reset therefore needs its clock running and takes
effect two edges after the pin falls. The minimum lengths and the behaviour
of each reset alone are given in the interface document. While its domain is
in reset, ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are low.

Two four-phase handshakes cross between the domains, each with a request
synchronized by ``kdb_sync`` (two flip-flops) into the receiver and an
acknowledge synchronized back:

- **Configuration pull.** The core raises its request. The APB side, on
  seeing it, copies ``CTRL`` into a hold register and raises its acknowledge.
  The core, on seeing that, takes the hold register and drops its request,
  and the APB side drops its acknowledge. The hold register is stable while
  the acknowledge is high.
- **Status push.** The core places its status word in a hold register and
  raises its request. The APB side, on seeing it, takes the word into its
  registers and raises its acknowledge. The rest is as above.

A sender raises its request only when it sees the acknowledge low. A reset
of either side returns that side to idle with its request or acknowledge low,
and the other side then completes or ignores the handshake by the same
rules, so a reset of one domain alone neither loses a configuration nor
takes a stale one. A full handshake takes about 2 x (3 ``pclk`` + 3 ``clk``)
cycles, or about 36 core cycles.

The core pulls while idle, and pulls once more at the tile start, the first
accepted beat. The root's leaf decision waits until that pull has delivered
its word, so a short tile is never built with the previous tile's
configuration. A tile's last output beat clears the ``ENABLE`` that the
core holds, so the next tile is taken only after an idle pull has returned
``ENABLE`` set. The interface document gives the timing.

Test
----

Every flip-flop is on a scan chain: 15 chains on ``clk`` of about equal
length, and one on ``pclk``. Synthesis maps plain flip-flops, and the flow
swaps each for its scan twin after the floorplan. No chain ends on the first
stage of a synchronizer. ``scan_out`` is tied low in the RTL. In the
netlist each ``scan_out`` is driven by the end of its chain through an AND
gate with ``scan_en``, so it reads 0 in functional use.

Clock gates
~~~~~~~~~~~

The RTL places seven ``kdb_clock_gate`` instances of the ICG cell, one for
each register group that is idle for long stretches: histograms, the
partition pipeline, staging buffers, the boundary row, loader and drain
registers, and bounds accumulators. Synthesis infers further gates of the
same cell, one for each group of 8 to 32 flip-flops that share a load
enable, and layout places each beside its group. Synthesis ties the test
enable of an inferred gate low. After the scan swap the flow moves it to
``scan_en`` and removes the tie, so in shift every gate passes the clock and
the gated flip-flops shift with the rest.

Stitching
~~~~~~~~~

The chains are first stitched by location after global placement. The
flip-flops of each clock are cut, west to east, into strips of equal count,
one strip per chain. A chain runs north to south through the west half of
its strip and back north through the east half, so both of its ends lie
near the scan pins.

After the clock tree the chains are stitched again by clock leaf
(``scan_restitch``). Each chain keeps its flip-flops. Within a chain the
flip-flops of one leaf, the buffer or clock gate that drives their clock
pins, follow each other, and the leaves follow in falling order of their
earliest clock arrival at FF. Every shift path is then launched from the
leaf of its capturing flip-flop or from a leaf whose clock arrives later,
so the shift paths need few hold cells. The tree stage writes the chain
list that the scan shift check and the ECOs read. An ECO puts each new
flip-flop on the clock leaf and into the chain of its nearest neighbour of
the same kind.

Spare flip-flops
~~~~~~~~~~~~~~~~

From release 1.2 the base carries spare cell clusters, named ``spare_*``.
Each cluster holds one spare scan flip-flop, except the clusters at both
ends of the macro row. The clock pins of the spare flip-flops join ``clk``
before the clock tree is built, and their D inputs are tied low. The stitch
takes them into the chains like any other flip-flop, so the chain lengths
include them. Count them when you compare a chain's length with the
flip-flops of the RTL.

Timing budgets
--------------

The targets are met at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and
hold also at FF. The SRAM views are typical only and take a 10% derate.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period, setup and hold uncertainty
     - 937 ps, 28 ps, 8 ps
   * - ``pclk`` period, setup and hold uncertainty
     - 5.0 ns, 150 ps, 8 ps
   * - input stream delay, in and out
     - 375 ps
   * - result stream delay, in and out
     - 609 ps
   * - APB delay, in and out
     - 2.5 ns
   * - scan shift
     - both clocks at 10 ns

The result stream leaves 937 - 609 - 28 = 300 ps inside the block, so every
``m_axis`` output comes from a flip-flop at the east edge, and
``m_axis_tready`` reaches only the read pointer of the drain's two-entry
output buffer. The input stream leaves 534 ps and APB 2.35 ns.

Floorplan
---------

The outline is a 2:1 rectangle, long axis east-west, sized for a starting
utilization of 46% (standard cells after synthesis plus macros, over the
core). The macros stand in one row along the south edge of the core in five
facing pairs, from west to east: A0 and B0, A1 and B1, the bounds table and
the node table over the leaf table, A2 and B2, A3 and B3. In each pair the
west macro is mirrored so that both pin edges face a shared channel. Logic
lies in the band north of the macro row and at the ends: the loader at the
west, the drain at the east, the lane stages above each bank pair and the
crossbars, pointers, pivot and sequencer at the centre. Input stream pins are
on the west edge and result stream pins on the east edge, in the band above
the macros. APB, scan, clock and reset pins are on the north edge.

Signals use M1 to M7. M8 and M9 carry the power mesh, which the M1 and M2
rails reach through via stacks, and the macros' M4 pins are strapped on M5.
The static drop stays within 2% on each rail with every SRAM at its
full-activity power.

The RTL is frozen at commit 93d43b1, its last change, and the outline with
it: a core of 339.66 x 169.83 um (57,684 um2) in a die of 343.98 x 174.15 um
(59,904 um2), which the synthesized cells and the macros fill to 46.07% at the
start. Functional changes after the freeze are made only as ECOs on the
frozen layout. The derivation of the outline and channels is kept in the
floorplan notes.

ECO provisions
--------------

ECO a (tie-break) changes the compare stage, the sampler and the pivot. The
base computes less-than and equal separately, so the tie-break is a toggle
flip-flop and a prefix over the equal lanes: equal points alternate between
left and right in arrival order (in a reversed node from lane 7 down),
starting left at each node, with the toggle carried across cycles. Lane 0 of
the sampler elects a value by majority vote over its samples, in row order.
When the vote count ends at 2 or more and at S / 8 or more, and the value
lies in bin m, the pivot is that value, so the duplicates tie with it and
alternate. Otherwise the edge rules apply, except that with w = 1 the pivot
is bin m's own value, min + m, even at the node's minimum or maximum. A node
of zero range then splits evenly down to the leaf size instead of becoming
one leaf.

ECO b (leaf size) uses bit 1 of ``CTRL``, which the base decodes and reads as
0. It travels in the configuration word pulled at the tile start, so it takes
effect only at a tile start, and the leaf test then compares with 16 or 32.

Verification
------------

The reference model (``model/kdb_model.py``) is written from this document and
is bit-exact at the ports. It gives the expected result of every test tile
and an estimate of the cycles. The self-checking testbench is written from
this document and the interface document. Its runs are listed in the
testbench notes, and it checks every output beat against the model.

Reads past the end of an array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL reads an array with an index that is wider than the array in the two
places below. Synthesis treats a read past the end as a free value, and the
reference that the equivalence proof builds from the RTL holds an unknown
value there, which the proof lets match any value. That is sound only because
no such value is ever used, for the reasons in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - read
     - array
     - index
     - why the value is never used
   * - ``node_writes[node_read]`` in ``kdb_sequencer``, the address and
       entry of the next node table write
     - 12 entries
     - 4 bits
     - ``node_read`` is ``node_head`` where that is below 12 and 0
       otherwise, and ``node_head`` wraps from 11 to 0, so entries 12 to 15
       are never selected. An assertion fails if a node write issues with
       ``node_read`` at 12 or above.
   * - ``ring[4*beat_slot + lane]`` in ``kdb_drain``, the lanes of the next
       output beat
     - 32 entries
     - 32-bit integer
     - ``beat_slot`` has 3 bits and ``lane`` runs from 0 to 3, so the index
       is at most 31. The reference still guards it with an unknown arm,
       which no input can reach, and no assertion is needed.

Every other variable index and part select in the RTL stays inside its array
for every value of its operands. The assertion is armed by ``reset_seen`` like
the other checks in the RTL, so it runs in every testbench run.
