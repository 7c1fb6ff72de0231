Lemur-KDB interface
===================

The ``kdb`` block takes a tile of lidar points on one AXI4-Stream, builds a
k-d tree over it and returns the tree and the reordered points on a second
AXI4-Stream. Software sets it up and reads its figures over APB. This page
gives everything that is visible at the ports, in enough detail to verify the
block from it. The build itself is described in the specification.

Ports
-----

All signals are active high unless the name ends in ``_n`` or is ``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.067 GHz (937 ps)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_tvalid``
     - in
     - clk
     - input stream valid
   * - ``s_axis_tready``
     - out
     - clk
     - input stream ready
   * - ``s_axis_tdata[255:0]``
     - in
     - clk
     - four points
   * - ``s_axis_tkeep[31:0]``
     - in
     - clk
     - byte keep, read only on the last beat
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of the tile
   * - ``m_axis_tvalid``
     - out
     - clk
     - result stream valid
   * - ``m_axis_tready``
     - in
     - clk
     - result stream ready
   * - ``m_axis_tdata[255:0]``
     - out
     - clk
     - node beat or four points
   * - ``m_axis_tkeep[31:0]``
     - out
     - clk
     - byte keep
   * - ``m_axis_tuser[1:0]``
     - out
     - clk
     - section code
   * - ``m_axis_tlast``
     - out
     - clk
     - last beat of the tile's result
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - pclk
     - ready; low only while the APB side is in reset
   * - ``apb_pslverr``
     - out
     - pclk
     - error, for an address outside the register map
   * - ``apb_irq``
     - out
     - pclk
     - interrupt, a registered level
   * - ``scan_en``
     - in
     -
     - scan shift enable; tie low in functional use
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs, chain 15 on ``pclk``, the others on ``clk``
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs, 0 while ``scan_en`` is low

Points
------

A point is 64 bits. The coordinates are unsigned 16-bit fixed-point values
relative to the tile corner. The index is carried through unchanged and is
not interpreted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x
   * - 31:16
     - y
   * - 47:32
     - z
   * - 63:48
     - index

A stream beat holds four points, lane 0 in ``tdata[63:0]`` up to lane 3 in
``tdata[255:192]``.

Input stream
------------

A tile is the sequence of beats up to and including the beat with
``s_axis_tlast``. Every beat without ``tlast`` carries four points and its
``tkeep`` is not read. The last beat carries the points of lanes 0 up to, but
not including, the first lane j whose bit ``tkeep[8j]`` is 0, so that the
last beat carries 0 to 4 points. The other bits of ``tkeep`` are not read.

The tile start is the first accepted beat. A tile may hold 0 to 2,048 points.
Points past the 2,048th are accepted and dropped, the tile is built from the
first 2,048, and the tile is marked overlong (``STATUS.OVERLONG`` and
``IRQ_STATUS.OVERLONG``).

One tile is in flight at a time. ``s_axis_tready`` is high only while the
block is idle and ``CTRL.ENABLE`` has been seen set, or while a tile is being
loaded. It stays low from the tile's last input beat until after the tile's
last output beat has been accepted (see Configuration and status timing).
Bubbles (``tvalid`` low) are allowed anywhere.

Result stream
-------------

The result of a tile is a node section, then a point section. ``tlast`` is
set on the last beat of the result, which is the last point beat, or the last
node beat when the tile had no points.

.. list-table::
   :header-rows: 1

   * - ``tuser``
     - section
   * - 0
     - node beat
   * - 1
     - point beat
   * - 2, 3
     - not used

**Node section.** One beat for each node, in node id order from 0 (the
root). ``tkeep`` is all ones.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - node entry
   * - 159:64
     - bounds entry, bits 95:0
   * - 191:160
     - leaf entry of a leaf node, zero for an inner node
   * - 255:192
     - zero

Node entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - split value: the last coordinate value that goes left (zero for a leaf)
   * - 17:16
     - split axis, 0 x, 1 y, 2 z (zero for a leaf)
   * - 25:18
     - inner node: left child id. Leaf: leaf id
   * - 33:26
     - inner node: right child id. Leaf: zero
   * - 44:34
     - start, the first point address of the node
   * - 56:45
     - count of points
   * - 57
     - leaf
   * - 58
     - reversed: the node's points are stored from its last address down
       (for an inner node, as when it was split)
   * - 61:59
     - depth, 0 for the root
   * - 63:62
     - zero

Bounds entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16, 47:32
     - minimum x, y, z over the node's points
   * - 63:48, 79:64, 95:80
     - maximum x, y, z

The bounds of an empty tile's root are all zero.

Leaf entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - start
   * - 22:11
     - count
   * - 23
     - reversed
   * - 31:24
     - node id

**Point section.** The points leaf by leaf in leaf id order, which is address
order, and in each leaf in arrival order, four points a beat. Points of
consecutive leaves share beats. Every beat but the last carries four points.
On the last beat ``tkeep`` is set for the 8 bytes of each lane that carries a
point, from lane 0 up, and the other lanes hold no defined value. Each
point has its input format, index included.

``m_axis_tvalid`` never falls before its beat is accepted, and
``m_axis_tdata``, ``tkeep``, ``tuser`` and ``tlast`` hold while
``tvalid`` is high and ``tready`` low.

Registers
---------

Registers are 32 bits wide at word addresses. ``apb_pready`` is high outside
reset, so every access takes the two APB cycles. A read returns the register
values of its setup cycle. Reserved bits read 0 and
ignore writes. An access to an address that is not listed completes with
``apb_pslverr`` set, reads 0 and changes nothing. A write to a read-only
register is ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B440001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: accept tiles. Bit 1: reserved for the leaf size,
       reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``: a tile is in flight. Bit 1 ``OVERLONG``: the last
       finished tile was overlong. Bits 15:8 ``TILES``: finished tiles,
       modulo 256
   * - 0x00C
     - ``TILE_POINTS``
     - RO
     - 0
     - bits 11:0: points of the last finished tile (2,048 for an overlong
       tile)
   * - 0x010
     - ``TILE_TREE``
     - RO
     - 0
     - bits 7:0 node count, bits 15:8 leaf count, bits 18:16 depth of the
       deepest node, of the last finished tile
   * - 0x014
     - ``TILE_CYCLES``
     - RO
     - 0
     - bits 15:0: core cycles of the last finished tile, from the cycle of
       its first input beat to the cycle of its last output beat, both
       counted; saturates at 65,535
   * - 0x018
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``DONE``: a tile finished. Bit 1 ``OVERLONG``: a finished tile
       was overlong. Writing 1 clears a bit
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 1:0 enable the bits of ``IRQ_STATUS``

``apb_irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
enable bit. It follows a change one ``pclk`` cycle later.

Configuration and status timing
-------------------------------

The core reads ``CTRL`` by pulling a copy of it across to ``clk``. While the
block is idle it pulls again and again, and ``s_axis_tready`` follows the
last copy's ``ENABLE``. At the tile start it pulls once more, and the tile is
built with that copy. A ``CTRL`` write that completes before that pull
samples ``CTRL`` applies to the tile, and a later one applies to the next
tile. A write that completes within about 60 core cycles after the tile's
first input beat can fall either way, because an idle pull still in flight at
the tile start must finish before the tile's own pull begins. The pulled word is always one that was written as a whole, never a mix
of two writes. Clearing ``ENABLE`` never stops a tile that has started.

While the block is idle, ``s_axis_tready`` follows a change of ``ENABLE`` at
most 38 core cycles after the ``pclk`` edge that completes the write, at the
rated clocks. When a tile's last output beat is accepted, the core forgets
the ``ENABLE`` that it has pulled and pulls again, so ``s_axis_tready`` rises
again only when an idle pull returns ``ENABLE`` set. If ``ENABLE`` stays set,
it rises at most 23 core cycles after the last output beat.

The core pushes its status across when a tile starts and when it finishes.
``STATUS``, ``TILE_*`` and ``IRQ_STATUS`` change together, in one ``pclk``
cycle, when a push arrives. A read in that cycle returns either all the old
or all the new values of the register read. When no earlier push is in
flight, a push arrives 2.4 to 3.4 ``pclk`` cycles after its event, the
tile's first input beat or its last output beat. Otherwise it waits for the
earlier push to complete. ``BUSY`` therefore reads 1 for a short time
after the last output beat, and a tile of a few points can finish before
``BUSY`` is ever seen set.

An APB write to ``IRQ_STATUS`` in the same cycle in which a push sets a bit
clears the bits written as 1, and then sets the bit that the push sets, so
an event is never lost.

Resets
------

Each reset is asserted asynchronously and is synchronized into its own
domain by two flip-flops, so it takes effect at the second rising edge of
its clock after it falls, and ends at the second rising edge after it rises.
Both clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The core stops at once: the tile in flight is lost, a result stream
       in progress stops without ``tlast`` and ``m_axis_tvalid`` goes low,
       and ``s_axis_tready`` stays low. The APB side keeps running and keeps
       ``CTRL``. After the reset the core pushes an idle status
       (``BUSY`` 0, nothing else changes), pulls ``CTRL``, and raises
       ``s_axis_tready`` if ``ENABLE`` is set, at most 38 core cycles after
       the reset ends.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - All registers return to their reset values, ``apb_pready`` is low and
       ``apb_irq`` goes low. The core keeps running: a tile in flight is
       finished and its result streamed, and its status arrives as usual.
       The core's next pull sees ``ENABLE`` clear, so ``s_axis_tready``
       stays low after that tile and no new tile is taken until software
       sets ``ENABLE`` again.
   * - both
     - both of the above
     - The block returns to its state after power-up.

The SRAM contents are not reset and need not be: every entry is written
before it is read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``CTRL`` written while a tile is built
     - Applies from the next tile on. A cleared ``ENABLE`` keeps
       ``s_axis_tready`` low after the tile.
   * - ``CTRL`` written at the tile start
     - Either the old or the new word applies to the tile (see above).
   * - ``STATUS`` or ``TILE_*`` read as a push arrives
     - Old or new values, never a mix within one register.
   * - ``IRQ_STATUS`` cleared as a push sets a bit
     - The push's bit stays set.
   * - Input beats while a result is streamed
     - Not accepted, because ``s_axis_tready`` is low until after the last
       output beat.
   * - ``rst_n`` during a stream transfer
     - The transfer in progress and the rest of the tile are lost. The first
       beat accepted after the reset starts a new tile, so reset the source
       with ``rst_n``.
   * - ``rst_n`` around a tile's last output beat
     - The tile's done event can be lost (see below).
   * - ``presetn`` during an APB access
     - The access is abandoned, and ``apb_pready`` is low until the reset
       ends. Reset the APB master with ``presetn``.
   * - ``presetn`` during a build
     - The build completes, as above, and ``s_axis_tready`` stays low after
       it until software sets ``ENABLE`` again.

Core reset at the finish push
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A finished tile reaches the APB side only through its status push, and a
core reset that cuts the push loses the tile's done event. The push request
rises at the second ``clk`` edge after the last output beat and is held
until the reset clears it, so the APB side takes it only when a rising
``pclk`` edge falls in that time. Call edge 0 the rising ``clk`` edge at
which the last output beat is accepted (``m_axis_tvalid``,
``m_axis_tready`` and ``m_axis_tlast`` high), and say that ``rst_n`` falls
in cycle N when it falls after edge N and before edge N + 1. The outcome is
then as in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - ``rst_n`` falls in cycle
     - last output beat
     - done event
   * - -3 or earlier
     - not accepted
     - Lost with the rest of the tile.
   * - -2, -1
     - accepted
     - Lost.
   * - 0 to 4
     - accepted
     - Kept when a rising ``pclk`` edge falls after edge 2 and no later
       than edge N + 3, otherwise lost.
   * - 5 or later
     - accepted
     - Kept.

A kept event arrives as a normal push: ``STATUS.TILES`` counts the tile,
``TILE_POINTS``, ``TILE_TREE`` and ``TILE_CYCLES`` give its figures, and
``IRQ_STATUS.DONE`` (with ``OVERLONG`` for an overlong tile) is set and
raises ``apb_irq`` where enabled. When the event is lost, ``STATUS.TILES``,
the ``TILE_*`` registers and ``IRQ_STATUS`` keep the values of the tile
before, and no interrupt is raised. In both cases ``STATUS.BUSY`` reads 0
once the idle push that follows the reset has arrived. In cycles 0 to 4 the
request is held for N + 1 core cycles, which is shorter than a ``pclk``
period, so the outcome depends on the phase of the two clocks. A ``pclk``
edge within the synchronizer's setup and hold time of edge 2 or edge N + 3
can be taken either way.

The table holds when the push of the tile start has completed by edge 2,
which takes about 36 core cycles from the first input beat. In a shorter
tile the finish push waits for it, and every cycle of the table moves later
by as many cycles as the push waits.
