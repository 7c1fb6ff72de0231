f02: second full sign-off run, scan outputs gated
=================================================

The flow at 16e674a gates each scan output with ``scan_en`` beside its port,
because the four-state reset check had found 12 of the 16 ``scan_out`` ports
unknown after reset: those chains end on flip-flops without reset. With the
gate the ports read 0 in functional mode, as the RTL ties them, and the reset
check passes on the RTL, the placed and the routed netlists. The chains still
shift (16 passed).

The layout was rebuilt to GDS (3 min 31 s on four threads) and sign-off ran
every check with ``--record`` (4 cores, 56 minutes). The configuration now
lists the crossings and unread inputs that run f01 found.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   FAIL  drc          fail rule/M6.W.2: 463 of 'Max. vertical width of M6 : 640nm'
                      fail rule/V7.M7.EN.1: 73 of 'Min. enclosure of V7 by M7 ... : 11nm'
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kdb (not signed off): 27 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - figure
     - f01
     - f02
   * - setup slack at SS
     - +25.7 ps
     - +37.8 ps
   * - hold slack at FF
     - +8.1 ps
     - +6.8 ps
   * - hold cells after routing
     - not counted
     - 6,163
   * - power on the workload
     - 108.6 mW
     - 108.6 mW
   * - checks passed
     - 25
     - 27

The DRC markers are those of f01, on the power grid, and stand in
``signoff/pending``. The pending list was committed while this run was in
progress, so the run still read FAIL; a run with the list in place reads
OPEN. About half of the hold cells sit on scan paths, which are stitched by
location before the clock tree exists.
