p01: first placement of the complete block
==========================================

The first floorplan and placement of the whole netlist, at 32 bins and with
the RTL of about 1020fb5, ran through the floorplan, scan swap, global
placement, chain stitching, design repair and legalization in 44 seconds on
four threads.

The outline followed the synthesized area: a core of 346.1 x 173.1 um at a
starting utilization of 46.07%. The placed design met every floorplan check
(outline, macro row and orientations, keep-outs, pin edges, 16 chains within
1% of their mean length, no signal layer above M7).

Setup at SS with ideal clocks missed by 39.8 ps, TNS -696 ps. The worst path
was about 30 cells deep in the pivot's prefix sum, a ripple of full adders
with short wires, so the miss was logic depth and not placement:

.. code-block:: text

   u_pivot.upper[23]  slack -39.8  (full adders and majority gates, about 30 levels)

The RTL was changed after this run: the pivot encodes the bin above the
median directly, the sequencer takes its leaf tests from registers, and the
loader's bounds and the drain's bookkeeping are pipelined. A trial global
route of this database, not kept, showed 476 gcell edges over the 0.25-adjusted
capacity, horizontal, at the macro tops and in the middle channels, all within
the raw capacity.
