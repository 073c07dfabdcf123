Global-route overflow at the register files, and the whole run
==============================================================

Run 11 ended global routing with 103 single-track overflows after the first route (14 on M2, 26 on M4 and 63
on M6) and 99 after the repairs of the stage. All were on horizontal edges, and every one had free tracks
beyond the adjusted capacity, so the detailed router closed them with 0 violations. The plan asks for none.

Cause
-----

The register files block M1 to M4, so M6 is the only horizontal layer over a column. The overflowing edges
sat in two kinds of place:

- over the lone columns at 22.4 and 145.3 um and over the outer macros of the column pairs, which the ring
  wires cross. The ring pins span the whole west and east edges on M4, and about 55% of them lie at the
  heights of the macro rows;
- in the first gcell beside a register file's pin edge (46.2 um beside the clockwise response macros,
  62.7 um at the pin edge of ``u_retry_cw.u_sram_hi``), where the macro's pin wires on M2 and M4 meet the
  wires that cross the column.

A gcell is 0.57 um high and holds 8 or 9 M6 tracks. The 15% reserve for M5 to M7 rounded that down to 6 or 7,
a cut of two tracks, where M6 carries no pins and needs room only for the vias at the ends of its wires.

Variants
--------

Each variant was built from the floorplan on the same netlist with 8 threads, and judged at global route.
Overflow counts single-track edges after the first route and after the repairs of the global-route stage.

.. list-table::
   :header-rows: 1

   * - variant
     - first route
     - after repairs
     - router violations
     - flow slack after routing, setup / hold (ps)
     - outcome
   * - run 11 (M6 reserve 15%)
     - 103
     - 99
     - 0
     - +59.1 / +8.8
     -
   * - M6 reserve 10%
     - 8
     - 19
     - 0
     - +61.9 / +6.5
     - kept (commit d4fcc48)
   * - M6 reserve 10%, M6 straps at 10.8 um
     - 4
     - 6
     - 0
     - +41.5 / +5.9
     - dropped: DR-10 asks for M6 straps at 6 um or less over the macro rows
   * - M6 reserve 10%, M6 straps 0.160 um wide
     - 5
     - 8
     - 18 (cut spacing on V5 and V6, end-of-line spacing on M5, mostly over ``u_retry_cw.u_sram_hi``)
     - not timed
     - dropped
   * - M6 reserve 10%, M4 reserve 15%
     - 5
     - 5
     - 0
     - +61.5 / +3.0
     - dropped: M4 carries the macro and ring pins
   * - M6 reserve 10%, pin-edge strips at 30%
     - 4
     - 6
     - 0
     - +61.7 / +3.9
     - kept (commit 6dbcb58)
   * - both reserves and the strips
     - 6
     - 8
     - 0
     - +36.2 / +4.4
     - dropped
   * - kept layout, crossing band 20 um tall instead of 16
     - 30
     - 13
     - not routed
     - not timed
     - dropped

The strips are placement blockages 1.5 um wide along each register file's pin edge, at 30% density, removed
again before detailed placement. ``signoff run --only slack`` on the kept layout passed with +69.2 ps of set-up
slack and +2.4 ps of hold slack. The worst hold path is a scan shift path from ``u_rspbuf_ccw.write_beat[25]``
to ``u_starve.u_age.stamp[4][1]``, across two leaves 38.6 ps apart.

What is left
------------

Six single-track overflows remain after the stage's repairs, on edges that all have free tracks, and the
global router stops its rounds there. Routing the repaired netlist again from the start leaves five, four of
them at the west end of the crossing band (x = 22.8 um, y = 91 to 101 um), where the band's buses turn into
the west strip. A taller band moved the whole placement and left 30, so the count from one placement to the
next varies by more than what is left. The repairs of the stage add some 2,500 hold buffers and 500 others, and
their new wires bring the count from 4 back to 6. The overflow is therefore not closed. Hold slack after
routing fell from +8.8 to +3.9 ps in the flow's figure, because the routes near the strips changed, and is not
repaired after detailed routing.

Whole run
---------

With the audit checks off the pending list (``signoff run --only clocks,sdc,constrained,exceptions`` had passed
all four on run 11's layout in 76 minutes), ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on commit
e58f8b4 ran the sign-off command whole on this layout in 85 minutes::

    PASS  slack        39 of 39 items passed, 756 s
    PASS  gatesim      24 of 24 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  exceptions   3 of 3 items passed, 4739 s
    PASS  clocks       16 of 16 items passed, 4740 s
    PASS  constrained  19 of 19 items passed, 4740 s
    PASS  sdc          21 of 21 items passed, 4743 s
    figures: ... power_mw=129.39 period_ns=1.111 setup_slack_ns=0.06923 hold_slack_ns=0.002397 ...
    SIGNOFF PASS kratie_ni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that follow passed: ``check-scan``, ``check-xprop``, ``check-slvt`` (6.38% of 62,293
cells), ``check-utilization`` (56.00% at the start) and ``check-skew`` (16.8 ps at SS and 14.4 ps at FF from
the clock mean, of 4,147 port registers).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - global route overflow, first route / after repairs
     - 103 / 99
     - 4 / 6
   * - router violations
     - 0
     - 0
   * - setup slack at SS, flow after routing / sign-off (ps)
     - +59.1 / +55.2
     - +61.7 / +69.2
   * - hold slack at FF, flow / sign-off (ps)
     - +8.8 / +7.9
     - +3.9 / +2.4
   * - worst DR-7 endpoint group after routing (ps, against 150)
     - +186.8
     - +169.2 (none of 52 below)
   * - hold on paths between ``clk`` and ``aclk`` at FF (ps)
     - +41.8
     - +51.4
   * - port registers from the mean, SS / FF (ps, against 30)
     - 24.8 / 13.3
     - 16.8 / 14.4
   * - IR drop, power
     - 1.24%, 129.5 mW
     - 1.24% (VSS; VDD 1.14%), 129.4 mW
   * - lines, branches, mutants (control)
     - 100%, 99.6%, 100% (90%)
     - 100%, 99.6%, 100% (100%)
   * - audit checks (clocks, sdc, constrained, exceptions)
     - ended by the 60-minute time-out
     - passed in 79 minutes with ``patience = 3``

Not closed: the six overflows, and the thin hold slack, which no step after detailed routing repairs.
