Port buffers and the first whole sign-off
=========================================

The run that put the port buffers back and restored the 0.288 um M6 straps went from the floorplan to the GDS in
4 minutes 50 seconds, with no router violation. The clock-tree hook put back 1,021 input buffers that the repairs had
taken out::

    [INFO CTS-0901]  Latency 352.7 - 364.3 ps, skew 11.6 ps, largest slew at a register 39.6 ps
    [INFO CTS-0901]  Latency 172.0 - 172.6 ps, skew 0.6 ps, largest slew at a register 27.7 ps
    [INFO RSZ-0032] Inserted 6826 hold buffers.
    [INFO FLW-0944] Kept 866 port buffers and put back 1021.
    [INFO DRT-0199]   Number of violations = 0.

Global routing ended 58 tracks over, every overflowing edge with free tracks left.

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

The whole run took 63 minutes, most of it in one single-threaded pass of the constraint checks over the 2,335
ports. Slack, clocks, electrical, routing, LVS, grid, power and drop passed, and four checks failed::

    FAIL  structure    5 of 6 items passed, 96 s
            fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    FAIL  crossings    1 of 2 items passed, 255 s
            fail unlisted/func: 532 crossings with no [[crossing]] entry: aresetn (asynchronous) to ...
    FAIL  drc          3 of 5 items passed, 1030 s
            fail rule/M7.W.2: 72 of 'Max. horizontal width of M7 : 640nm' at (78.14, 28.74) in kratie_ni, ...
            fail rule/V6.S.1-2-3: 771 of 'Min. spacing between V6 : 45nm' at (70.06, 31.55) in kratie_ni, ...
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kratie_ni: run once with --record, and commit it
    SIGNOFF FAIL kratie_ni (not signed off): 25 passed; failed: structure, crossings, drc, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - target
   * - setup slack, func SS / TT / FF (ps)
     - +44.4 / +195.7 / +267.9
     - 0
   * - hold slack, FF / TT / SS (ps)
     - +7.7 / +16.0 / +25.4
     - 0
   * - port-register skew from the mean (ps)
     - 16.1
     - 30
   * - clock latency at SS, clock skew (ps)
     - 357, 47
     - 
   * - clock-pin slew (ps)
     - 30.3
     - 60
   * - static drop (mV, % of 0.7 V)
     - 10.1, 1.44%
     - 3%
   * - power (mW)
     - 128.6
     - 
   * - router violations, deck violations outside the stock rules
     - 0, 843
     - 0, 0
   * - cells placed, cell area (um2), utilization
     - 56,375, 8,134.5, 64.1%
     - 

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
