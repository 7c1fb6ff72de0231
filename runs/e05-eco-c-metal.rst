e05: ECO c in the metal and via layers, three edit lists
========================================================

Change
------

ECO c sets ``m_axis_tuser[1]`` on the last node beat (ECO notes). The
patched RTL loads the drain's existing ``out_user[i][1]`` with
``nodes_left == 1``. On ECO b's final database each of the two registers
has one AND3 on D, of its own value, the shared reset term and its hold
term. ``make eco_c`` runs ``flow/eco_metal.tcl`` with the edit list
``eco/eco_c.tcl`` on a copy of that database, then the finishing step, then
both proofs. Three edit lists were tried, each judged by the setup and hold
of the two changed registers on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - try
     - edit list
     - worst setup at SS at the two registers
   * - 1
     - 13 gates: decode, then per entry an inverter of the old D and an
       OAI22, all placed from one point between the counter and the
       registers
     - -344.2 ps
   * - 2
     - 12 gates: decode by the counter gated with the reset term, AO22 per
       entry by its register
     - -204.3 ps
   * - 3
     - 11 gates: decode by the counter and a buffer, AO22 per entry by its
       register taken by the entry's AND3 in place of its state term
     - +63.4 ps

Try 1 took its spares from one centre of the counter and the registers,
which lie 110 um apart (the counter at x = 225 um, the registers at
x = 335 um), so the AO22s stood 85 um from the registers, and the load
path added an inverter and an OAI22 after the existing AND3:

.. code-block:: text

   149.2 1056.5 ^ _113224_/Y (INVx1_ASAP7_75t_R)
   168.9 1225.5 ^ _114132_/Y (AND3x1_ASAP7_75t_R)
   118.0 1343.4 v spare_band_09_inverter2/Y (INVx1_ASAP7_75t_R)
   114.9 1458.3 ^ spare_band_22_oai1/Y (OAI22x1_ASAP7_75t_R)
          -344.2   slack (VIOLATED)

Each gate now names the cells that it should stand near. Try 2 then missed
on the reset term, which arrives at 955 ps from its buffer tree and had
been put through the decode:

.. code-block:: text

   133.9  955.3 ^ rebuffer60212/Y (BUFx3_ASAP7_75t_R)
    96.4 1051.7 v spare_band_21_nand2/Y (NAND2x1_ASAP7_75t_R)
   167.2 1218.9 ^ spare_band_08_inverter3/Y (INVx1_ASAP7_75t_R)
   132.0 1350.9 ^ spare_band_12_ao1/Y (AO22x1_ASAP7_75t_R)
          -204.3   slack (VIOLATED)

Try 3 leaves the reset term on its one gate to D: each entry's AND3 takes
the AO22's output on its state pin and the reset term on its hold pin, and
the AO22 selects the old value or the last-node flag with the existing hold
and load terms. Its worst paths at the two registers are +63.4 ps setup at
SS and +77.1 ps hold at FF, and the whole design reads setup and hold met on
the flow's extraction.

.. code-block:: text

   eco: 11 gates, 4 pins connected anew, 2 registers changed
   eco: next_0       on spare_band_25_ao1, 18.4 um from its anchor
   eco: next_1       on spare_band_12_ao1, 16.7 um from its anchor
   eco: _113898_/B connected to eco_c_next_0
   eco: _113898_/C connected to net60212
   eco: 32 nets to route again
   eco: routed after 7 s, 0 router markers left

The first run of try 1 also stopped at once on ``ODB-0373``: an OAI22 input
was to go to its cluster's tie low, whose net was still ``dont_touch``. The
layout step now frees every tie net that it connects to and sets
``dont_touch`` again afterwards. A first ``make eco_c`` stopped before its
proof because nothing required ECO c's synthesis; the proof's inputs now
name it.

Proofs and frozen layout
------------------------

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... clock_gates: as_enables
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   eco_c: build/eco_c/layout/final/kdb.v is equivalent to the patched RTL

``signoff run signoff/kdb-eco_c.toml --only frozen`` on that build:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 202 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 32

The 32 nets that the sign-off finds rerouted are exactly the nets that the
edit changed, so the router held every other wire. A comparison of the two
final DEFs net by net gives the same 32 nets, with wires on M2 to M7, their
pin access on M1, and vias V1 to V6. The targets check of ECO c counts 11
spare gates in use (5 NAND2, 3 NOR2, 1 buffer, 2 AO22), every other spare
tied and unloaded, and the distance rule held.

Not checked here
----------------

No hold repair was needed, so the rule that it uses spare buffers or delay
cells was not exercised. The edit list was not tried on a netlist whose D
structure differs; it stops with an error in that case rather than guess.
