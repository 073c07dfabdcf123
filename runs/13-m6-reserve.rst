Global routing without overflow, and the whole run
==================================================

Run 12 ended global routing with 4 single-track overflows after the first route and 6 after the stage's
repairs, all on horizontal edges with free tracks beyond the adjusted capacity. The plan asks for none.

Cause
-----

The read data of ``u_retry_cw.u_sram_hi`` leaves its east pin edge at x = 63.6 um, and most of its loads, the
retry bank's read multiplexers and the ``next_word`` and ``pending_word`` registers, stand in the west strip
at x = 17 to 21 um, with some in the channel at 33 to 39 um. Each of those bits crosses the double column
(46.8 to 63.6 um), and most of them the lone column at 22.4 um too, where M6 is the only horizontal layer. The
route guides of run 12 show 368 nets crossing x = 55.2 um on M6 in the north row, 96 of them in ``u_retry_cw``,
and 8 of 8 M6 tracks in use in almost every gcell row there. The edges reported at x = 62.7 and 46.2 um are the
two ends of that stretch, and the ones in the gap between the rows and at x = 22.8 um carry nets pushed off it.

A gcell holds 9 or 8 M6 tracks, and only 2 or 3 where a power strap crosses it. The router rounds each gcell's
capacity down, so any reserve under 11% took a whole track from every gcell, 9 to 8, 8 to 7, and 2 or 3 to 1 or
2 beside a strap (the report's "capacity:1 usage:2" entries). That is why 10% cost as much as 11%, and why the
overflowing edges still had free tracks.

Fix
---

M6 keeps no reserve (``flow/grt_prepare.tcl``, commit f067b8d). It carries no pins, and its vias are counted
where they land. M5 and M7 keep 15%, and M2 to M4 25%.

.. list-table::
   :header-rows: 1

   * - variant
     - first route
     - after repairs
     - global route setup / hold (ps)
     - after routing setup / hold (ps)
     - router violations
   * - run 12 (M6 reserve 10%)
     - 4
     - 6
     - +27.6 / +9.5
     - +61.9 / +3.9
     - 0
   * - M6 reserve 0 (kept)
     - 1
     - 0
     - +20.5 / +9.9
     - +60.0 / +4.8
     - 0

The stage's repairs now add 1,722 hold buffers (1,554 before) and 298 others (294 before). A second build from
the floorplan gave the same global-route DEF byte for byte. After a route with no overflow the router keeps the
previous round's markers in its congestion files (``congestion_post_repair_timing.rpt`` and
``build/flow/grt/congestion.rpt`` still show one old edge), so the count is read from the log, where no
overflow line follows the last reroute, and was checked by reading the saved database back and closing an
incremental route, which found none.

Not tried: placing the ``u_retry_cw`` read multiplexers and ``next_word`` registers beside the macro's east pin
edge, which would take most of the crossing wires off M6, and a 0% reserve only over the register files.

Whole run
---------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on commit f067b8d ran the sign-off command whole on this
layout in 67 minutes::

    PASS  slack        39 of 39 items passed, 341 s
    PASS  gatesim      24 of 24 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 1249 s
    PASS  exceptions   3 of 3 items passed, 4015 s
    PASS  clocks       16 of 16 items passed, 4016 s
    PASS  constrained  19 of 19 items passed, 4016 s
    PASS  sdc          21 of 21 items passed, 4018 s
    figures: ... cell_area_um2=9076.1 power_mw=129.39 setup_slack_ns=0.055718 hold_slack_ns=0.003965 ...
    SIGNOFF PASS kratie_ni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that followed passed: ``check-scan``, ``check-xprop``, ``check-slvt`` (6.16% of 62,485
cells), ``check-utilization`` (56.00% at the start) and ``check-skew`` (16.7 ps at SS and 14.0 ps at FF from the
clock mean, of 4,147 port registers).

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - global route overflow, first route / after repairs
     - 4 / 6
     - 1 / 0
   * - router violations
     - 0
     - 0
   * - setup slack at SS, flow after routing / sign-off (ps)
     - +61.7 / +69.2
     - +60.0 / +55.7
   * - hold slack at FF, flow / sign-off (ps)
     - +3.9 / +2.4
     - +4.8 / +4.0
   * - worst DR-7 endpoint group after routing (ps, against 150)
     - +169.2
     - +158.8 (``u_admit.spare_ge``, none of 52 below)
   * - hold on paths between ``clk`` and ``aclk`` at FF (ps)
     - +51.4
     - +29.2
   * - port registers from the mean, SS / FF (ps, against 30)
     - 16.8 / 14.4
     - 16.7 / 14.0
   * - IR drop, power
     - 1.24% (VSS), 129.4 mW
     - 1.24% (VSS; VDD 1.14%), 129.4 mW

Hold at FF stays thin at +4.0 ps, on the scan shift path from ``u_stop_ccw.reserve_pending`` to
``u_inject.cw_rsp_hold_flit[72]``, and no hold repair runs after detailed routing.
