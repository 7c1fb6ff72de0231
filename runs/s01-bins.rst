s01: trial synthesis at 16, 32 and 48 bins
==========================================

The first synthesis of the complete RTL at 32 bins gave 96,386 cells, about
twice the estimate of 50,000, with 19,942 flip-flops. Three trial syntheses of
the RTL at 4593aeb, one for each end of the accepted range and one at the
plan's value, measured how far ``BINS`` moves the count.

.. list-table::
   :header-rows: 1

   * - BINS
     - cells
     - without buffers and ties
     - flip-flops
   * - 16
     - 85,737
     - 85,499
     - 18,980
   * - 32
     - 90,525
     - 90,367
     - 19,991
   * - 48
     - 95,462
     - 95,222
     - 21,004

Each bin adds four 8-bit counters and a slice of the pivot's prefix sum, about
300 cells. Every value lies above the estimate, so ``BINS`` is set to 16, the
value nearest it. The throughput holds at all three (5,311, 5,284 and 5,294
cycles for the worst workload tile, ``scripts/bins_throughput.sh``).

The count is high for two reasons that the estimate did not carry. The
ASAP7 scan flip-flop has only an inverted output, and synthesis keeps every
register at its RTL polarity so that equivalence can pair registers, which
costs an inverter for most of the 19,000 flip-flops. The partition datapath
carries a 512-bit row through its five stages and holds two 24-point staging
buffers with their crossbars, about 45,000 cells on its own. Neither can be
removed without cutting function, and the design is not padded, so the count
stands and is recorded against the estimate at each placement.
