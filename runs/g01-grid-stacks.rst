g01: power grid via stacks within the M6 and V7 rules
=====================================================

Runs f01 and f02 failed DRC on two rules of the kit's deck, all on the power
grid's stacks from the M5 straps (vertical, 0.12 um) up to the M8 straps
(horizontal, 1.6 um):

.. code-block:: text

   fail rule/M6.W.2: 463 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 73 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The router filled the whole 0.12 x 1.6 um crossing of the two straps with cuts,
20 rows of V5 and V6 and 21 rows of V7. The M6 landing pads were therefore
1.536 um high, over the 0.64 um that M6 allows across its direction, and the
extra row of V7 cuts sat on the ends of the M7 pads with no enclosure. The
macro grid's stacks had the same faults.

Both ``add_pdn_connect`` commands from M5 to M8 now take ``-max_rows 8``. The
stacks have eight rows at the same 0.078 um pitch on every level, the M6 pads
are 0.600 and 0.578 um high and the M7 pads 0.600 um, so every V7 cut has
11 nm of M7 beyond it. The straps are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - f02
     - g01
   * - M6.W.2 markers, default windows (126 of 630)
     - 463
     - 0
   * - V7.M7.EN.1 markers, same windows
     - 73
     - 0
   * - static IR drop
     - 0.80%
     - 0.92%
   * - setup at SS, hold at FF, after routing (flow's timer)
     - +32.9 ps, +7.3 ps
     - +19.0 ps, +6.9 ps
   * - router markers
     - 0
     - 0

The checks run were ``drc`` and ``routing`` on the default windows,
``grid`` and ``ir``, and the floorplan check, all passing apart from the
stale pending rows. A DRC run on other windows (``--seed 2``) was stopped
after 56 of its 126 windows, with no marker of either rule in those. The
stacks carry fewer cuts, which moved the drop from 0.80% to 0.92%, within
the 2% limit.
