The retry pacing revision on the ECO-ready base
===============================================

Run 14 put the retry pacing patch on run 13's base with 2,179 cells added and 1,977 base cells moved, against
bounds of 150 and 300. This run finds why base cells moved, and redoes the revision on run 15's base.

Why locked cells moved
----------------------

A copy of run 14's ``eco/layout.tcl`` compared every base cell's place and orientation with the routed base
after each step, on run 14's start database and patch. It reproduced run 14's repairs and its 1,977 moved
cells exactly.

.. list-table::
   :header-rows: 1

   * - step of run 14's script
     - base cells moved
   * - ``remove_fillers``, the patch, the three ``detailed_placement`` calls, the repairs at placement, the
       global routes, three router passes, fillers
     - 0
   * - ``repair_design`` on the global routes
     - 22
   * - ``repair_timing -setup`` on the global routes
     - 722
   * - ``repair_timing -hold`` on the global routes
     - 1,252
   * - all steps, counted once
     - 1,977

The script locked the base only around each ``detailed_placement``, so all 1,977 cells were PLACED when the
repairs ran. A repair places the cells that it adds or resizes itself, and pushes unlocked neighbours a few
sites along the row or into the next row to make room: a moved cell's nearest new or resized cell was 0.7 um
away (median), against 23.8 um for unmoved cells. ``set_dont_touch`` held at least 1,955 of the moved cells and
did not stop it, since it blocks sizing and removal only, and neither did the repair's options against cell
moves. The moved cells were 1,182 buffers and inverters of the base's own repairs (1,014 hold buffers), 231
scan flops and 531 other cells, shifted 0.27 um at the median and 2.4 um at most. The hold repair caused most
of them: it found 7 failing endpoints and added 1,066 buffers on the base's hold and scan paths.

Locking every base cell through the repairs, with their status restored after, gave 0 moved cells after every
step on the same start, and the router closed in two passes (409 violations, then none). ``eco/layout.tcl``
now locks every base cell, whatever its status, through each placement and each repair.

The patch
---------

On run 15's base the finder takes the two grant roots, the outputs of the kept module, and puts an AO22 on
each. No endpoint reads the grants through terms of its own logic any more (about 70 in run 14), so only
the four read data registers of ``ID`` and ``ADMIT`` bits 13:12 take copies of their revised cones.

.. list-table::
   :header-rows: 1

   * - part of the patch
     - run 14
     - run 16
   * - grant roots and the paced grant's copy
     - 5 roots, about 70 copied register cones
     - 2 roots, 39 cells
   * - other endpoints that differ (read data)
     - in the 567 above
     - 4, 43 cells
   * - new flops and their cones
     - 8 flops
     - 8 flops, 43 cells (33 for ``F >= 6`` and ``F >= 7``)
   * - base cells removed as dead
     - 313
     - 23
   * - cells added by the patch
     - 567
     - 124

``make eco-cones`` proved all 1,182 endpoints that a grant or a new flop reaches equal to the revised
synthesis (CONES PASS), and the equivalence tool proved the routed netlist equal to the revised RTL
(EQUIVALENT).

The layout
----------

Every base cell is locked, and only the patch's cells and nets are sized and buffered, with every other cell and
net marked dont_touch. Only the nets whose pins changed lose their wires, and the router routes them again
incrementally.

.. list-table::
   :header-rows: 1

   * - attempt
     - set-up after routing (flow)
     - hold
     - cells added by repair
     - base cells moved
   * - new flops at their chain neighbour, run 15's first build (lost reserve)
     - -44.5 ps, paths through the patch from a cell 30 um away
     - +12.3 ps
     - 28
     - 0
   * - new cells at the middle of their neighbours, first build
     - -17.2 ps, flags' paths without their reserve
     - +11.4 ps
     - 23
     - 0
   * - run 15's base, buffers for hold
     - +10.4 ps
     - +10.6 ps
     - 28 (26 hold buffers, 24 on the aclk to clk copy of ``T``)
     - 0
   * - delay cells for hold, set-up aim 25 ps
     - +1.4 ps, on ``F >= 7``, behind two delay cells
     - +10.6 ps
     - 14
     - 0
   * - set-up aim 40 ps and a second sizing pass (the same without the placer's own options)
     - +41.0 ps
     - +10.4 ps
     - 13
     - 0
   * - a buffer for the patch's loads on each base net over the slew limit, at the net's driver (kept)
     - +41.3 ps
     - +10.4 ps
     - 15
     - 0

The first whole sign-off of the revision failed only its slew check, on two base nets to which the patch adds
loads and whose drivers the repair may not size: ``u_csr._1457_``, an INVxp33 with four new loads, reached
0.413 ns at SS against 0.32, and ``_07172_``, which also drives an output buffer, 0.368 ns. Each base net that
breaks the slew limit at the placement's estimate now gives its patch loads a BUFx4 of their own (two nets).
The sign-off was stopped after 18 checks, all passed but that one, and run again: the buffer that the tool
placed among the loads still lengthened the base net of ``_07172_`` to 0.377 ns, so each such buffer now
stands at the base net's driver, and the slew check passes.

The new paths from ``aclk`` to the ``clk`` copy of ``T`` need about 150 ps of hold delay at FF, because the
``aclk`` tree is about 200 ps shorter there. The kit's delay cells, which the flow bars to ease routing, serve
that repair alone. The router routed the 276 changed nets again with no overflow and no violation in one pass,
and no base cell moved in any step.

Whole run
---------

``make eco-signoff NUM_CORES=8`` on commit b79e4e1's layout (commit d182797 gives the same patch and layout)
ran the sign-off command whole in 73 minutes::

    PASS  frozen       7 of 7 items passed, 377 s
    PASS  electrical   13 of 13 items passed, 413 s
    PASS  slack        39 of 39 items passed, 423 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  ir           2 of 2 items passed, 1706 s
    FAIL  clocks       14 of 16 items passed, 4349 s
            fail slew/func/TT: 62.579 ps (at most 60), u_admit.retry_threshold[0]$_DFF_P_/CLK; 1 of 13014 pins over
    FAIL  goals        4 of 6 items passed, 0 s
            fail pending/cells_added: nothing fails under the pending row kratie_ni_eco:goals:cells_added: remove the row
            fail pending/cells_moved: nothing fails under the pending row kratie_ni_eco:goals:cells_moved: remove the row
    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 9014, recorded as 9221.4 (within 184)
    figures: ... cell_area_um2=9014 power_mw=129.15 setup_slack_ns=0.046543 hold_slack_ns=0.00969 ...
    SIGNOFF FAIL kratie_ni_eco (not signed off): 27 passed; failed: clocks, goals, record

The bounds are met: 140 cells added against 150, no base cell moved against 300, none resized, 23 removed.
The goals check fails only because the pending rows of run 14 for those bounds are stale, and they are
removed. The record check compares with run 14's figures in ``runs/signoff.csv``, which the release run
renews. The clock slew at the ``clk`` copy of ``T``, 62.6 ps against 60 at TT, is a real miss: the new flop is
placed at the middle of the logic that it feeds, away from the clock leaf that it shares with
``u_admit.release_q``, and its clock wire is the longer. It stays open in ``signoff/pending``. Placing each
new flop by its clock leaf, or choosing as its sibling a register whose leaf is near its logic, are the fixes in
view; neither was run.

The project's checks passed on the revision: ``check-scan`` (13,010 flops, ``clk`` chains within four flops),
``check-xprop``, ``check-slvt`` (7.48%), ``check-utilization`` (55.92% at the start) and ``check-skew``
(18.3 ps at SS and 12.0 ps at FF, of 4,151 port registers), and ``make eco-equiv`` (EQUIVALENT). IR drop is
1.24% and power 129.15 mW.

Rebuild
-------

Clones of the repository with an empty build folder ran ``make eco-layout NUM_CORES=8``, which builds the
base and the revision from the committed files. Each gave the base's final DEF, netlist and parasitics of
run 15 byte for byte, and a GDS that differs only in the dates that GDS records carry (compared record by
record with the dates left out).

The revision's patch differed in one of them (commit b79e4e1): two of its 124 cells read ``u_csr._0490_`` and
``u_csr._0489_`` where the project's build read ``u_admit._0239_`` and ``u_admit._0238_``, nets of the same
value. The finder takes the first net of each value in the order of its simulation, which comes from sets of
names, and Python draws their order anew in each run. Run with hash seeds 0 to 3 on the same inputs, seed 1
gave the project's patch and seeds 0, 2 and 3 the other. The finder now runs with the seed fixed at 1
(commit d182797). The same clone, moved to that commit, found the patch again, which its make redid since
the rule's file changed, and laid it out: the same patch, and the revision's final DEF, database, netlist and
parasitics byte for byte, with the same 0 moved base cells. A rule that
prefers the smallest name among nets of one value would end the dependence on the seed, but gives a patch that
differs in 20 lines, which was not signed off.
