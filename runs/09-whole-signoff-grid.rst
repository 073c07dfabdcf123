Whole sign-off on the M7 grid
=============================

Run 8's layout (M7 straps under the M9 straps, RTL of 21294c2) was given to ``signoff run`` whole, with
``--record``, together with the crossings, the related clocks and the unread AXI4-Lite inputs that run 7 had called
for. It took 55 minutes, 41 of them in the single-threaded port audit of the clocks, constrained and sdc checks.
Every check passed but the record, which failed only on its own pending row::

    PASS  structure    7 of 7 items passed, 76 s
    PASS  crossings    5 of 5 items passed, 188 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  ir           2 of 2 items passed, 821 s
    PASS  clocks       16 of 16 items passed, 3317 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kratie_ni:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kratie_ni (not signed off): 28 passed; failed: record

The record row and the row for the unfinished whole run were taken out of ``signoff/pending``, and
``runs/signoff.csv`` holds the run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup slack, func SS / TT / FF (ps)
     - +44.4 / +195.7 / +267.9
     - +52.6 / +202.9 / +276.4
   * - hold slack, FF / TT / SS (ps)
     - +7.7 / +16.0 / +25.4
     - +6.8 / +12.4 / +14.7
   * - port-register skew by the sign-off (ps)
     - 16.1
     - 15.7
   * - clock latency at SS, skew (ps)
     - 357, 47
     - 339, 39
   * - static drop (mV, %)
     - 10.1, 1.44%
     - 8.7, 1.25%
   * - power (mW)
     - 128.6
     - 128.9
   * - deck violations beyond the stock rules, stock markers
     - 843, 28,308
     - 0, 38,486
   * - cells placed, cell area (um2), utilization
     - 56,375, 8,134.5, 64.1%
     - 55,633, 8,251.2, 64.7%
   * - wire length (um), vias
     - 607,611, 613,840
     - 613,797, 602,379

Open
----

The project's own skew check fails on this layout: 70 port registers at SS (up to 34.4 ps) and 80 at FF (up to
38.4 ps) lie more than 30 ps from the mean clock arrival, all of them the clockwise injection holding register,
which sits behind its own clock gate and spreads over 60 ps within its branch. Feeding the gate from the net above
its leaf moved the branch to 53 ps early at SS, and a buffer between that net and the gate left 7 registers over at
SS and 80 at FF. A tighter skew bound and cloned clock gates gave the tree builder the same tree. The gated branch
needs a tree of its own that is balanced within itself.

The global route still ends with single-track overflows (88 tracks in this run, 58 to 128 in the others) that the
detailed router closes. The retry-grant endpoints keep 41.5 ps after routing against the ECO's 150 ps (11 register
groups below it).
