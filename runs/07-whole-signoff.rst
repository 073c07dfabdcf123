Port buffers and the first whole sign-off
=========================================

The run that put the port buffers back and restored the 0.288 um M6 straps went from the floorplan to the GDS in
4 minutes 50 seconds, with no router violation. The clock-tree hook put back 1,021 input buffers that the repairs had
taken out::

    [INFO CTS-0901]  Latency 352.7 - 364.3 ps, skew 11.6 ps, largest slew at a register 39.6 ps
    [INFO CTS-0901]  Latency 172.0 - 172.6 ps, skew 0.6 ps, largest slew at a register 27.7 ps
    [INFO RSZ-0032] Inserted 6826 hold buffers.
    [INFO FLW-0944] Kept 866 port buffers and put back 1021.
    [INFO GRT-9010] 58 gcell edges exceed the adjusted capacity by 58 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
   * - clock tree
     - +10.8
     - 0
     - +10.0
     - 7,957
   * - global route (1,850 more hold buffers)
     - +23.6
     - 0
     - +10.5
     - 8,135
   * - detailed route, extracted
     - +33.5
     - 0
     - +8.5
     - 8,135
   * - final, extracted
     - +33.2
     - 0
     - +8.5
     - 8,135

The final layout holds 56,375 standard cells (8,134.5 um2) beside the 16 macros, 64% of the core. The worst
retry-grant endpoint keeps 35.1 ps after routing, against the 150 ps that the ECO needs (the timing summary lists
all 11 register groups below it).

Whole sign-off
--------------

.. include:: 07-whole-signoff-result.txt
   :literal:

Causes and fixes
----------------

The deck's ``V6.S.1-2-3`` and ``M7.W.2`` markers lie in the supply grid. The grid joined its M6 straps to M9 through
stacked vias: the stack's V6 cuts kept the default pitch, 34 nm apart where the deck wants 45, whatever
``-cut_pitch`` the M6 to M9 connection gave, and its M7 pads took the 1.6 um width of the M9 straps, where M7 may
be at most 0.64 um wide. A 0.544 um M7 strap now lies under each M9 strap, and M6, M7, M8 and M9 are joined pair by
pair with cut pitches of 78, 78 and 114 nm. A stream of the new floorplan's grid, checked with the deck's rules for
these layers over the whole die:

.. list-table::
   :header-rows: 1

   * - grid
     - V6.S.1-2-3
     - M7.W.2
     - V7 and V8 spacing
   * - M6 to M9 stacks (this run)
     - 3,840
     - 320
     - 0
   * - M7 straps under M9, connected pair by pair
     - 0
     - 0
     - 0

The unread AXI4-Lite inputs follow from the register map (word-aligned addresses, and writable bits only in
``ADMIT`` and ``ERROR``) and are listed under ``[[allow]]``. The crossings are the two asynchronous resets into their
synchronizers, the static strap, and the synchronous paths between ``clk`` and ``aclk``, which the configuration now
names as related clocks.
