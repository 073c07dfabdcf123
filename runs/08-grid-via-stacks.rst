Grid via stacks
===============

Run 7's DRC markers (771 ``V6.S.1-2-3`` and 72 ``M7.W.2``) sat in the grid's via stacks from M6 straight to M9.
A stack leaves M7 pads as wide as the M9 strap, over the 0.64 um that M7 may be, and its V6 cuts closer than
45 nm. The grid now has a narrow M7 strap (0.544 um at 10.8 um pitch, 11% of the M7 tracks) under each M9
strap, and the M6 to M7 and M7 to M8 connections use cuts at a 78 nm pitch (``flow/pdn.tcl``).

The whole flow was rebuilt from a clean clone with the change, at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - global route, edges over the adjusted capacity (all with free tracks)
     - 57
     - 88
   * - router violations
     - 0
     - 0
   * - setup WNS at SS, extracted (ps)
     - +33.2
     - +41.3
   * - hold at FF, extracted (ps)
     - +8.5
     - +7.4
   * - flow estimate of the worst drop, VDD and VSS
     - 3.06%, 2.57%
     - 1.62%, 1.36%
   * - sign-off routing check
     - no violation
     - 6 of 6 items passed
   * - sign-off drc, rules beyond a stock block's
     - ``V6.S.1-2-3``, ``M7.W.2``
     - none (41 of 204 windows; 38,486 markers in 16 stock rules, not judged)

The sign-off's ``--only drc,routing`` run on this layout passed routing and found no rule beyond a stock
block's; it failed only on the two pending rows that run 7 had called for, which were then removed::

    FAIL  drc          3 of 5 items passed, 627 s
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row kratie_ni:drc:rule/V6.S.1-2-3: remove the row

No whole sign-off run has been made on this layout.
