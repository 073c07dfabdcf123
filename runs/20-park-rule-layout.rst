The park rule, the re-timed aclk reset and the revision's kept clock wiring
===========================================================================

The RTL of this run takes the park rule of finding 13 of *Protocol model results* (DR-34, DR-35) and passes the
``aclk`` reset synchronizer's output through two more flops before it resets its domain (DR-38). Both change
the base, so the base was laid out again and the retry pacing patch was found anew on it. The revision's
layout script now keeps every clock wire of the base (DR-39). All runs were made in the project's build folder
with ``NUM_CORES=8``.

First layout: the park words at the west strip
----------------------------------------------

The first RTL sent both park registers' words to both stops' output registers, 256 new bits to each stop,
where the exchanged request leaves. Global routing ended with 26 gcell edges one track over the adjusted
capacity, all in one column at x = 22.8 um, the east edge of the west strip, from y = 75 to 98 um::

    [INFO GRT-9038] Overflow: 26 tracks on 26 gcell edges, 0 edges short of tracks.
    violation type: Horizontal congestion
            comment: capacity:19 usage:20 congestion:2
            bbox = (22.8000, 78.0900) - (23.3700, 78.6600) on Layer -

The counterclockwise output register stands in the west strip and the park registers in the north band, so the
new bus crossed into the strip there. Detailed routing stopped with 9 violations on M6 over the
counterclockwise retry macros, and the extraction refused the layout (``RCX-0577 4 faults of the layout``).

Only one stop exchanges in a cycle, and in the cycle after an exchange the stop's output register takes no
held flit, so the injection port now sends the exchanged word on the request holding register's wires in that
cycle, chosen near the park registers by a registered select. No new bus reaches the strips.

Second layout
-------------

With the holding register's wires, global routing ends with 6 edges one track over (run 19: 1), detailed
routing with none, and the flow's reports give:

.. list-table::
   :header-rows: 1

   * - stage
     - set-up (ps)
     - hold (ps)
   * - global route
     - +2.6
     - +8.6
   * - detailed route
     - +41.4
     - +5.9
   * - routed repair and final
     - +29.5
     - +5.9

All 1,431 endpoints of the retry grants (1,170 in run 19, the new ones being the park path's bank writes and
the registered order of parked words written straight into a head) keep 157.2 ps or more against the reserve
of 150 ps. Synthesis gives 43,329 cells (run 19: 41,830), of which 13,049 registers.

Base sign-off
-------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran the command whole on ``kratie_ni`` in 33 minutes::

    PASS  lvs          7 of 7 items passed, 190 s
    PASS  slack        39 of 39 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  crossings    5 of 5 items passed, 381 s
    PASS  bench        15 of 15 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  gatesim      22 of 22 items passed, 742 s
    PASS  drc          3 of 3 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 834 s
            note: survivor 22 (all): rtl/admission.v:468: u_admit.ccw_next[0] stuck at 0 in 'cw_next[a] & ccw_next[r]', in the logic of u_admit.ccw_over_cw_next
    PASS  clocks       16 of 16 items passed, 1954 s
    figures: ... synth_cells=43329 ... power_mw=129.64 period_ns=1.111 setup_slack_ns=0.04073 hold_slack_ns=0.005947
    SIGNOFF PASS kratie_ni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed after it: ``check-scan`` (13,045 flops, chains of 1,179 or 1,180 ``clk`` flops and
one of 71 ``aclk`` flops), ``check-xprop`` on the RTL, the synthesized and the final netlist, ``check-slvt``
(7.49%), ``check-utilization`` (56.79% at the start), ``check-skew`` (17.5 ps at SS and 9.8 ps at FF from the
clock mean, of 4,147 port registers) and the new ``check-reset-paths``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - set-up at SS, sign-off
     - +51.1 ps
     - +40.7 ps
   * - hold at FF, sign-off
     - +11.0 ps
     - +5.9 ps
   * - synthesized cells
     - 41,830
     - 43,329
   * - workload power
     - 129.47 mW
     - 129.64 mW
   * - port registers from the clock mean, SS / FF
     - 20.5 / 14.2 ps
     - 17.5 / 9.8 ps
   * - mutants caught
     - 30 of 30
     - 29 of 30

Mutant 22 survived the bench. It drops the staying counterclockwise retry head from the registered order
against the clockwise side, and no run of the bench put a counterclockwise head older than a changing
clockwise one in front of a decision that the order settles. ``+test=retry_order``, added to the oldest run
after this run, does so and fails on a copy of the RTL with the mutation. With it,
``signoff run --only lock,design,bench,coverage,mutants`` passed on both revisions with 30 of 30 mutants
caught, and ``--only gatesim`` passed on both (22 of 22 items); the whole sign-off has not run with it.

Hold at FF ends at +5.9 ps, positive but short of the 10 ps that the flow's hold repair aims at.

Revision: clock wiring kept
---------------------------

The patch found on the new base has 134 cells, 8 of them flops (run 19: 131). The layout script of run 19
destroyed every non-special net's wires, clock nets included, after three router calls left violations on the
changed nets, and routed everything again. Its layout fails the new comparison of clock wiring::

    CLOCK WIRES FAIL: 628 faults in 799 clock nets

The violations came from the changed nets crossing ``u_retry_cw.u_sram_hi`` on M6, which is full over the
macros while the global router still counted free tracks there, and from seven clock leaves that the patch
touched being rerouted with the clock spacing rule. The script now finds the clock nets by query and keeps
their wires fixed through every router call, routes the new flops' clock pins from their leaves last, and keeps
the changed nets off M6 over the macros in global routing. The changed nets then route clean in the first call,
and the full reroute is gone.

The set-up repair on the patch also mended the hold misses on the two new paths from ``aclk`` to the ``clk`` copy
of ``T`` (-132 and -152 ps at FF) with plain buffers, before the hold repair with the kit's delay cells ran, so
the repair added 18 cells and the patch would have added 152. The hold repair now runs first, with 20 ps more
uncertainty on those paths than the set-up repair sees, and the repair adds 15 cells::

    CLOCK WIRES PASS: 816 clock nets, 85050 segments, vias and patches of the base kept; 4 nets gain wiring to clock pins of new cells only (71 elements)

Revision sign-off
-----------------

``make eco-signoff``, within the same ``make signoff``, gave::

    PASS  frozen       7 of 7 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 970 s
            note: survivor 22 (all): .../admission.v:482: u_admit.ccw_next[0] stuck at 0 in 'cw_next[a] & ccw_next[r]', in the logic of u_admit.ccw_over_cw_next
    PASS  clocks       16 of 16 items passed, 2072 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=44635 ... power_mw=129.66 ...
    SIGNOFF PASS kratie_ni_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 147 cells added and 0 moved in the sign-off's count, set-up +40.2 ps and hold +6.0 ps. The cone proof
(1,443 endpoints in 8 groups) and the equivalence proof of the routed netlist with the revised RTL passed
(``Verdict: EQUIVALENT``). The project's checks on the revision passed except one::

    floorplan build/flow/floorplan/kratie_ni.def: core 20407.3 um2, synthesized cells with scan flops and macros 11698.3 um2, starting utilization 57.32%
    FAIL starting utilization 57.32% is more than 1 point from 56%

The check floorplans a fresh synthesis of the revised RTL (44,635 cells) in the frozen outline. The park rule's
logic took the base from 55.94% to 56.79% and the revision from 56.15% to 57.32%. The miss stands in
``signoff/pending``, and ``make signoff`` ended with exit status 2.

.. list-table::
   :header-rows: 1

   * - revision figure
     - run 19
     - run 20
   * - set-up at SS, sign-off
     - +50.5 ps
     - +40.2 ps
   * - hold at FF, sign-off
     - +1.3 ps
     - +6.0 ps
   * - port registers from the clock mean, SS / FF
     - 28.6 / 20.3 ps
     - 17.3 / 9.7 ps
   * - cells added, moved
     - 146, 0
     - 147, 0
   * - nets routed again
     - every net
     - the changed nets
   * - starting utilization, ``check-utilization``
     - 56.15%
     - 57.32% (fails)

Hand-off views
--------------

``make handoff check-handoff`` and ``make eco-handoff`` with ``check-handoff`` on the revision's views, after
the sign-off, built every view of both revisions (GDS, netlists, DEF, abstract LEF, the constraints of both
modes, and a Liberty model and SPEF at each corner, each corner in a session of its own) and read each back:
``check-handoff: PASS`` for both.
