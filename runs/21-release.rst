Release 1.2: the park rule, the aclk reset and the kept clock wiring from a clean checkout
==========================================================================================

Run 20 laid both revisions out with the park rule of finding 13 of *Protocol model results* (DR-34, DR-35),
the re-timed ``aclk`` reset (DR-38) and the revision's kept clock wiring (DR-39), but in the project's build
folder and without the release bars. The revision's own utilization check failed there, and the test that
caught run 20's surviving mutant was added after that run. This run builds commit c9d89b5 from a clean checkout
with an empty build folder and signs off both revisions whole with the release bars.

Utilization of the revision
---------------------------

``check-utilization`` floorplanned a fresh synthesis of the revised RTL in the frozen outline and read 57.32%
at the start, more than one point from 56%. That netlist guides the patch and is never placed. The revision's
layout is the base's with the patch's cells placed in it, so the check now counts the base's synthesized cells
with the cells that the revision adds, removes and resizes against the base's final layout, and prints the
fresh synthesis's figure as a note that is not judged. It was seen to fail on a copy of the revision's final
DEF with 2,000 flops added (59.69%).

.. list-table::
   :header-rows: 1

   * - revision's starting utilization
     - run 20
     - run 21
   * - counted from
     - fresh synthesis of the revised RTL (44,635 cells)
     - base synthesis with 147 cells added, 23 removed, 83 resized (+8.4 um2)
   * - figure
     - 57.32%, FAIL
     - 56.83%, PASS (the fresh synthesis would read 57.32%)

Release run
-----------

A clone of commit c9d89b5 with no build folder, beside a folder from which the locked limits can be reached,
ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` with only ``PATH`` and an empty ``HOME`` set. It
built every stage, ran the sign-off command whole with the release bars on ``kratie_ni``, the project's own
checks, then ``make eco-signoff`` for the revision. ``make signoff`` ended with exit status 0 after 73
minutes.

The base's sign-off ran whole in 29 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    5 of 5 items passed, 70 s
    PASS  slack        39 of 39 items passed, 251 s
    PASS  bench        15 of 15 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 455 s
    PASS  drc          3 of 3 items passed, 583 s
    PASS  gatesim      22 of 22 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 648 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  clocks       16 of 16 items passed, 1744 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=43329 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9386.8
             power_mw=129.64 period_ns=1.111 setup_slack_ns=0.04073 hold_slack_ns=0.005947
    SIGNOFF PASS kratie_ni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is 100% of 767 lines and 324 branches, and the mutants check catches 30 of 30 (20 of 20 in control):
``+test=retry_order`` kills the mutant that survived run 20. The least hold slack, +5.9 ps at SS, is on the path
from ``u_admit.oldest_source[1]`` to the scan input of ``u_inject.ccw_park_data[23]``; at FF it is +7.3 ps. The
project's checks that followed passed: ``check-scan`` (11 ``clk`` chains of 1,179 or 1,180 flops and an
``aclk`` chain of 71, each shifted through), ``check-xprop`` (RTL, synthesized and final netlist),
``check-slvt`` (7.49% of 64,563 cells), ``check-utilization`` (56.79%), ``check-skew`` (17.5 ps at SS and
9.8 ps at FF from the clock's mean, of 4,147 port registers) and ``check-reset-paths``.

The revision's frozen comparison, clock wiring comparison (816 clock nets kept, four leaves gain 71 elements to
new clock pins only) and cone proof (1,443 endpoints in eight groups) passed ahead of its sign-off, which ran
whole in 28 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 148 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  bench        15 of 15 items passed, 513 s
    PASS  gatesim      22 of 22 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  clocks       16 of 16 items passed, 1670 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=44635 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9399.9
             power_mw=129.66 period_ns=1.111 setup_slack_ns=0.040242 hold_slack_ns=0.005988
    SIGNOFF PASS kratie_ni_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals pass with 147 cells added against 150 and 0 moved against 300. Coverage is 100% of 780 lines and
332 branches, and the mutants check catches 30 of 30. The project's checks passed: ``check-scan`` (13,053
flops, chains within 2 flops, the ``aclk`` chain 75), ``check-xprop`` on the revised RTL, its synthesis and
its final netlist, ``check-slvt`` (7.51% of 64,687 cells), ``check-utilization`` (56.83%), ``check-skew``
(17.3 ps at SS and 9.7 ps at FF, of 4,151 port registers) and ``check-reset-paths``. The equivalence tool then
proved the routed netlist equal to the revised RTL (EQUIVALENT).

Every figure equals run 20's. The final DEF, database, netlist and parasitics of both revisions and the patch
equal, byte for byte, those of a build of the same inputs in the project's build folder on the same machine.

Hand-off views
--------------

``make handoff``, ``check-handoff``, ``make eco-handoff`` and ``check-handoff`` on the revision's views ran in
the same clone: every view of both revisions was read back (``check-handoff: PASS`` for each).

After the release
-----------------

Four directed cases joined the bench after this run: ``park_bank_choice``, ``park_exchange_own``,
``park_exchange_own_ccw`` and ``park_exchange_older``. Two faulty copies of the admission unit passed every
earlier run and fail them: one that ranks equal park stamps counterclockwise first, and one that exchanges the
younger parked request when both stay. Six more followed for the untested details of DR-36 and the three points that the design review had left
open: ``reset_mark_edge``, ``reset_reserve_both``, ``reset_foreign_empty``, ``reserve_stage``,
``park_wait_stage`` and ``park_on_leave``, which pin outcomes that the specification now states. With all ten,
``signoff run --only lock,design,bench,coverage,mutants,gatesim`` passed on each revision in the project's build
folder (bench 15 of 15 items, 30 of 30 mutants, 100% of lines and branches, 22 of 22 gate-level items). They
were not part of the release's whole run, and the message model's tie invariant (finding 14 of *Protocol model
results*) changed after it too; ``make model`` passed with it (12 runs, 27 counterexample variants, 21 min).

Run 22 then ran ``make signoff NUM_CORES=8`` on commit b1c5d55, with all ten cases, in the project's build folder
(no release bars): kratie_ni SIGNOFF PASS, 29 checks, and kratie_ni_eco SIGNOFF PASS, 30 checks, with every
project check, the cone proof and the equivalence proof passing, exit status 0 after 69 minutes. Its figures
equal this run's.

The bench binary of that commit also ran ``+test=random`` with seeds 3 to 402, each at tile seed mod 64, four at
a time: all 400 runs ended in BENCH PASS (50 s in all). Only seed 2 of the random test changes ``ADMIT``, so
these runs vary the traffic and the tile, not ``TRK_SLOTS`` or ``RESERVE``.

What was not done
-----------------

- DR-37 stays in the RTL, and ``+test=keep_offer`` stays a listed miss outside the run list: no change within
  the present ports mends it (*Kratie-NI design review*, DR-37).
- The revision adds 147 cells against the bound of 150, and the room for the patch stands 12 um from the base's
  grant drivers.
- The base's global route ends with 6 gcell edges one track over the adjusted capacity; the router left no
  violation.
- The other open points of the README stand as they were.
