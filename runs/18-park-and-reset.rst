The bit-15 park rule and the reset rules of the slot bits, on a rebuilt base and revision
========================================================================================

Release 1.0 left four faults of the review and one protocol model finding in the frozen RTL. This run puts
two of the fixes into the RTL, rebuilds the base from them, redoes the retry pacing revision on the new base,
and signs both off with a whole run of the sign-off command that also renews ``runs/signoff.csv``.

RTL changes
-----------

- A refused request is parked only if it arrived in a slot with bit 15 clear (protocol model finding 8). A
  request in a slot that another stop has reserved is passed on with bit 14 set, since parking it would leave
  the slot empty and reserved, where the waiting request could not go. The ring model's variant ``ring_park``
  has this rule and passes, and ``ring_park_reserved`` shows the old rule repeating without end.
- A stop passes bit 47 through in reset, clears bit 15 on every slot for 192 cycles after its reset apart from
  its own new reservation, and sets bit 15 again on its reserved slot when that comes back occupied. Tile 0
  clears every other mark for 191 cycles after it marks a slot (DR-36). The four directed cases of DR-36 now
  pass and are in the sign-off's run list. The chip no longer needs the reset sequence of release 1.0.

The fixes that were in view for DR-34 and DR-35 went into the RTL first and were taken out again, because the
message model deadlocks with each of them (variants ``dr34_rule_deadlock`` and ``dr35_rule_deadlock``,
findings 10 and 11 of *Protocol model results*). With the DR-34 rule, the entry that the park drain rule frees
goes to the recorded request, the park register stays full, and with ``F`` at 0 a fetch can never leave. With
the DR-35 rule, the grant that drains the park register is made under the park drain rule, so it never lets
the ring park again, and a refused request is deflected on every visit. Both faults stay open, and their
directed tests stay listed misses.

The revision's testbench patch now also adds ``pacing`` to the run list of ``design.json``, so the revision's
sign-off runs it. Release 1.0's did not.

Base results
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - synthesized cells, registers
     - 41,876, 13,006
     - 41,846, 13,042
   * - global route, gcell edges over the adjusted capacity, first route / after repairs
     - 0 / 0
     - 1 / 1, one track, with free tracks
   * - router violations, first call
     - 0
     - 0
   * - retry grant endpoints held at 150 ps, worst group after routing
     - 1,170 in 52 groups, +180.3 ps
     - 1,170 in 52 groups, +152.4 ps (``u_retry_ccw.u_next_gate``)
   * - setup at SS, flow after routing / sign-off
     - +59.8 / +71.2 ps
     - +39.7 / +51.1 ps
   * - hold at FF, flow / sign-off
     - +11.0 / +10.9 ps
     - +11.1 / +11.0 ps
   * - paths between ``clk`` and ``aclk``, setup / hold (flow)
     - +272.8 / +37.7 ps
     - +197.5 / +45.6 ps

The overflowing edge lies at x = 55.3, y = 78.7 um, at the north end of the gap between the west retry bank
column and the response buffer column beside it, and detailed routing closes over it. It was not worked on in
this run.

The revision on the new base
----------------------------

The first patch on the new base copied 498 cells. Its guide synthesis of the revised RTL, in which each grant
is a choice between the base's grant and the paced grant, had built the choice into 58 of the admission
unit's own endpoints from its terms, because the unit's readers took the grant from the choice's internal net
and not from the kept top wire. ``eco/guide.py`` now feeds each grant back into the unit through an input port
from the kept top wire, as the base's readers take it from the kept ``retry_grant`` module. The finder then
cut at the grants as before: 4 endpoints outside them changed (the ``ADMIT`` read data), and the patch has
131 cells.

The changed nets did not route. Three router calls on the 287 changed nets left 114, 114 and 92 violations,
shorts and spacing errors on M6 over ``u_retry_cw.u_sram_hi``, where the grant drivers of this base stand
beside the column's east pin edge, 12 um north of the room kept for the patch in the gap between the macro
rows. M6 is the only horizontal layer over the columns and is full there (run 13). Ripping up the nets of the
remaining violations and routing them again from new guides made it worse (399, 106, 243). ``eco/layout.tcl``
therefore routes every net again with the placement unchanged when three calls leave violations, and the full
route closed in one call.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - cells added (sign-off's count), of them by the repair
     - 140, 15
     - 146, 20
   * - base cells moved, resized, removed
     - 0, 0, 22
     - 0, 0, 23
   * - nets routed again, router violations
     - 279, 0
     - all (27,839 in the sign-off's count), 0
   * - setup at SS, flow / sign-off
     - +46.7 / +66.5 ps
     - +42.7 / +50.5 ps
   * - hold at FF, flow / sign-off
     - +11.0 / +10.9 ps
     - +3.9 / +1.3 ps
   * - paths from ``aclk`` to ``clk``, setup / hold (flow)
     - +153.9 / +33.2 ps
     - +113.4 / +3.9 ps

The hold margin sits on the path from ``u_csr.retry_threshold[1]`` to its ``clk`` copy in the admission unit.
The patch's hold repair met it with 20 ps in hand at placement, and the full route took most of that, with the
clock nets routed again too. No routed hold repair runs in the revision, since each delay cell counts against
the bound of 150 added cells, of which 146 are used.

Sign-off
--------

The base stepping's sign-off ran whole in 78 minutes, with ``--record``, so the record check does not apply::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  parasitics   3 of 3 items passed, 562 s
    PASS  electrical   13 of 13 items passed, 563 s
    PASS  slack        39 of 39 items passed, 567 s
    PASS  corners      11 of 11 items passed, 568 s
    PASS  rtl          6 of 6 items passed, 618 s
    PASS  macros       11 of 11 items passed, 661 s
    PASS  bench        15 of 15 items passed, 713 s
    PASS  coverage     3 of 3 items passed, 1116 s
    PASS  power        4 of 4 items passed, 1255 s
    PASS  routing      6 of 6 items passed, 1360 s
    PASS  ir           2 of 2 items passed, 1435 s
    PASS  gatesim      22 of 22 items passed, 1468 s
    PASS  drc          3 of 3 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  exceptions   3 of 3 items passed, 4654 s
    PASS  clocks       16 of 16 items passed, 4655 s
    PASS  constrained  19 of 19 items passed, 4655 s
    PASS  sdc          21 of 21 items passed, 4659 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_rsp_beats_per_kcycle=1000 bench_rsp_beats_per_kcycle_cw=1000 synth_cells=41830 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9091.3 wire_length_um=6.5035e+05 power_mw=129.47 period_ns=1.111 setup_slack_ns=0.05106 hold_slack_ns=0.011024 timed_endpoints=57122 exceptions=9 excepted_endpoints=136 max_delays_ns=13.333
    SIGNOFF PASS kratie_ni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed after it: 13,038 scan flops in 11 ``clk`` chains of 1,179 and one ``aclk`` chain
of 69, each shifted through; no unknown control output on the RTL or the netlist; SLVT 6.38% of 61,255
cells; 55.94% utilization at the start; port registers within 20.5 ps of their clock's mean at SS and 14.2
ps at FF.

The revision's sign-off ran whole in 86 minutes, also with ``--record``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  size         2 of 2 items passed, 120 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  parasitics   3 of 3 items passed, 489 s
    PASS  electrical   13 of 13 items passed, 493 s
    PASS  slack        39 of 39 items passed, 513 s
    PASS  corners      11 of 11 items passed, 516 s
    PASS  equiv        6 of 6 items passed, 578 s
    PASS  frozen       7 of 7 items passed, 621 s
    PASS  crossings    5 of 5 items passed, 633 s
    PASS  bench        15 of 15 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 810 s
    PASS  macros       11 of 11 items passed, 1044 s
    PASS  routing      6 of 6 items passed, 1338 s
    PASS  rtl          6 of 6 items passed, 1342 s
    PASS  coverage     3 of 3 items passed, 1466 s
    PASS  power        4 of 4 items passed, 1727 s
    PASS  gatesim      22 of 22 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 1830 s
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 1956 s
    PASS  exceptions   3 of 3 items passed, 5029 s
    PASS  clocks       16 of 16 items passed, 5030 s
    PASS  constrained  19 of 19 items passed, 5031 s
    PASS  sdc          21 of 21 items passed, 5035 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_rsp_beats_per_kcycle=1000 bench_rsp_beats_per_kcycle_cw=1000 synth_cells=42530 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9104.4 wire_length_um=6.5473e+05 power_mw=129.52 period_ns=1.111 setup_slack_ns=0.050549 hold_slack_ns=0.00127 timed_endpoints=57154 exceptions=9 excepted_endpoints=136 max_delays_ns=13.333
    SIGNOFF PASS kratie_ni_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision's own checks passed after it: 13,046 scan flops, the ``clk`` chains within 2 flops, each chain
shifted through; no unknown control output on the revised RTL or its netlist; SLVT 6.45% of 61,378 cells;
port registers within 28.6 ps of their clock's mean at SS and 20.3 ps at FF. The equivalence proof of the
routed netlist with the revised RTL, which ``make eco-signoff`` runs last, had not finished when the session
ended, so it is not part of this record. ``make eco-cones`` was not run on this patch.


What was not done
-----------------

- The run used the build folder in which the stages had been made from these commits' files, not a clean
  checkout, and the sign-off ran without the release bars, because the command takes no ``--record`` in a
  release run and the record had to be renewed first. A release run remains to be made.
- The room for the patch stays where run 15's grant drivers stood. On this base the drivers stand 12 um
  north of it, and the patch did not use it.
- DR-34, DR-35 and DR-37 stay open.
