An ECO-ready base: kept retry grant nets, a frozen outline and a routed repair
==============================================================================

Run 14 found that the base's synthesis had built about 70 registers' logic from the retry grants' own terms,
so the retry pacing patch had to copy each of those cones. This run rebuilds the base so that a change of the
retry grant rule replaces drivers only, freezes the outline, and adds a repair stage on the routed database.

Changes
-------

- The last term of each retry grant is the kept module ``retry_grant``, and the grants (top-level kept wires),
  each bank's slot flags, the counts ahead of the retry heads, the one-hot count of grants and the flags
  ``F >= k`` for each count are kept wires (commit 497b7f1).
- ``flow/kept_nets.tcl`` marks the grants, the slot flags, the counts ahead and the oldest source's nets
  dont_touch ahead of the floorplan's repair. The scan swap and the chain stitching lift the mark for the one
  pin that they move. All 12 grant, slot and count nets have the same driver and readers in the final layout as
  in synthesis (read from both netlists).
- The outline is run 13's as fixed numbers, a die of 176.04 by 117.72 um (20,723 um2 against the 20,724 um2
  goal).
- Three rooms at half density sit where the cells that the change connects to stood in a placement of this
  base: 64 to 72 by 38 to 42 um by the grant drivers, 16 to 22 by 35 to 39 um by the free-slot flags and 13 to
  19 by 8 to 12 um by the control registers. The rooms of run 13 for the old patch are gone.
- The router is called again while it leaves violations (``flow/drt_finish.tcl``), and the stage
  ``route-repair`` repairs the last setup and hold misses on the routed wires against 20 and 10 ps
  (``tools/route_repair.tcl``).

First build and the lost reserve
--------------------------------

The first build routed with 100 violations after the router's first call, over the pin edges of the columns at
x = 30.8 and 63.6 um, and none after the second, which the new hook now makes. The patch of the retry pacing
revision on that build missed set-up by 44.5 ps, then 17.2 ps once its cells were placed better, on paths from
``u_starve.oldest_valid`` and ``u_admit.used_count`` through the grants to the free and spare flags. Those
flags had lost their 150 ps reserve: with the grants coming from a kept module, the synthesis script's search
from the top grant nets no longer reached the admission unit's own registers (1,630 endpoints listed, against
1,961 in run 13). The search now starts on both sides of the unit's ports (commit e806305), and the list is an
input of every layout stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - synthesized cells, estimated worst slack before layout
     - 42,119, -53.7 ps
     - 41,876, -54.4 ps
   * - retry grant endpoints held at 150 ps, worst group after routing
     - 1,170 in 52 groups, +158.8 ps
     - 1,170 in 52 groups, +178.1 ps (``u_admit.free_ge``)
   * - global route, gcell edges over the adjusted capacity, first route / after repairs
     - 1 / 0
     - 9 / 5, one track each, all with free tracks
   * - router violations, first call / last
     - 0
     - 0 / 0
   * - routed repair: cells added, resized; hold at its own extraction before / after
     - not run
     - 989 hold buffers, 221 resized; +7.5 / +10.5 ps
   * - setup at SS, flow after routing / sign-off
     - +60.0 / +55.7 ps
     - +48.8 / +47.8 ps
   * - hold at FF, flow / sign-off
     - +4.8 / +4.0 ps
     - +10.6 / +9.7 ps

The kept nets cost no cells: synthesis gives 243 fewer than run 13, and its worst estimated slack moves by
0.7 ps. The flow's set-up slack after routing is 11.2 ps lower than run 13's, a difference that also holds the
change of placement, rooms and repair stage, so it is not the kept nets' cost alone.

Whole run
---------

``signoff run signoff/kratie_ni.toml -j 4`` on the layout built from commit d433d9a ran whole in 98 minutes,
most of it the two audits of the port registers. Commit a9b5ef0 builds the same final DEF, netlist and
parasitics byte for byte from an empty build folder, and a GDS that differs only in its dates (run 16)::

    PASS  slack        39 of 39 items passed, 1872 s
    PASS  ir           2 of 2 items passed, 2096 s
    PASS  gatesim      24 of 24 items passed, 2766 s
    PASS  drc          3 of 3 items passed, 2821 s
    PASS  mutants      2 of 2 items passed, 3049 s
    PASS  clocks       16 of 16 items passed, 5893 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=41876 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9001.5 ...
             power_mw=129.12 period_ns=1.111 setup_slack_ns=0.047758 hold_slack_ns=0.00969 ...
    SIGNOFF PASS kratie_ni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goal on the die area passes (20,723 um2 against 20,724). IR drop is 1.24% (8.7 mV), coverage 100% of
lines and 99.6% of branches, and all mutants are killed. The project's checks that followed passed:
``check-scan`` (12 chains, 13,002 flops, ``clk`` chains within one flop), ``check-xprop`` (a retry head
waits behind an older entry twice, no unknown control output), ``check-slvt`` (7.47% of 61,330 cells),
``check-utilization`` (55.85% at the start) and ``check-skew`` (18.4 ps at SS and 11.7 ps at FF from the clock mean, of 4,147 port registers).

Open
----

Global routing ends with five gcell edges one track over the adjusted capacity, all with free tracks, at
x = 28.5 um and 114.6 um in the gap between the macro rows and above the north row near x = 55 to 83 um, where
run 13 ended with none. The first route already has nine. The router closes them with no violation. Not
tried: moving the room by the free-slot flags, which stands 6 um west of the edge at x = 28.5 um, or a
placement without the rooms, to tell whether they are the cause.
