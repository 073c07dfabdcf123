Release 1.1: the park and reset fixes from a clean checkout
===========================================================

Run 18 signed off the bit-15 park rule and the reset rules of the slot bits on both revisions, but from the
project's build folder and without the release bars, because the record had to be renewed in a run of its own.
This run builds commit 64c5292, whose layout inputs are those of run 18 (commit 6971967), from a clean checkout
with an empty build folder, and signs off both revisions whole with the release bars.

Release run
-----------

A clone of commit 64c5292 with an empty build folder ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``,
with only ``PATH`` and an empty ``HOME`` set. It built every stage, ran the sign-off command whole with the
release bars on ``kratie_ni``, the project's own checks, then ``make eco-signoff``, which built the revision,
proved its cones and ran its sign-off, its checks and the equivalence proof the same way.

The clone stood in a folder beside which the locked limits could not be found, so the base's whole run reports
the lock check as not applicable. The locked limits were made reachable from that folder before the revision's
run started, and ``signoff run signoff/kratie_ni.toml --only lock`` in the same clone, with its own output
folder, then passed the base's lock check (2 of 2 items).

The base stepping's sign-off ran whole in 89 minutes::

    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  crossings    5 of 5 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  bench        15 of 15 items passed, 506 s
    PASS  macros       11 of 11 items passed, 506 s
    PASS  rtl          6 of 6 items passed, 584 s
    PASS  coverage     3 of 3 items passed, 711 s
    PASS  routing      6 of 6 items passed, 854 s
    PASS  parasitics   3 of 3 items passed, 868 s
    PASS  electrical   13 of 13 items passed, 868 s
    PASS  slack        39 of 39 items passed, 873 s
    PASS  corners      11 of 11 items passed, 873 s
    PASS  power        4 of 4 items passed, 1223 s
    PASS  gatesim      22 of 22 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  exceptions   3 of 3 items passed, 5304 s
    PASS  clocks       16 of 16 items passed, 5306 s
    PASS  constrained  19 of 19 items passed, 5306 s
    PASS  sdc          21 of 21 items passed, 5309 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=41830 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9091.3
             power_mw=129.47 period_ns=1.111 setup_slack_ns=0.05106 hold_slack_ns=0.011024
    SIGNOFF PASS kratie_ni: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are those of run 18: setup +51.1 ps at SS, hold +11.0 ps at FF, 129.47 mW, and the record check
compares every figure with ``runs/signoff.csv`` as run 18 wrote it. The project's checks that followed passed:
``check-scan`` (11 ``clk`` chains of 1,179 flops and one ``aclk`` chain of 69, 13,038 flops, each shifted
through), ``check-xprop`` (no unknown control output on the RTL or the netlist, with a retry head waiting),
``check-slvt`` (6.38% of 61,255 cells), ``check-utilization`` (55.94% at the start) and ``check-skew`` (20.5 ps
at SS and 14.2 ps at FF from the clock's mean, of 4,147 port registers).

The revision's patch, found again from the clean build, equals run 18's, and ``make eco-cones`` proved all
1,182 endpoints that a grant or a new register reaches, in 8 groups (CONES PASS), which was not run on this
patch in run 18. The revision's sign-off ran whole in 85 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  design       14 of 14 items passed, 211 s
    PASS  frozen       7 of 7 items passed, 337 s
    PASS  parasitics   3 of 3 items passed, 407 s
    PASS  electrical   13 of 13 items passed, 409 s
    PASS  slack        39 of 39 items passed, 419 s
    PASS  corners      11 of 11 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 491 s
    PASS  crossings    5 of 5 items passed, 538 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  coverage     3 of 3 items passed, 965 s
    PASS  rtl          6 of 6 items passed, 1058 s
    PASS  macros       11 of 11 items passed, 1084 s
    PASS  bench        15 of 15 items passed, 1094 s
    PASS  routing      6 of 6 items passed, 1303 s
    PASS  power        4 of 4 items passed, 1415 s
    PASS  gatesim      22 of 22 items passed, 1549 s
    PASS  drc          3 of 3 items passed, 1581 s
    PASS  ir           2 of 2 items passed, 1622 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  exceptions   3 of 3 items passed, 5096 s
    PASS  clocks       16 of 16 items passed, 5097 s
    PASS  constrained  19 of 19 items passed, 5097 s
    PASS  sdc          21 of 21 items passed, 5100 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=42530 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9104.4
             power_mw=129.52 period_ns=1.111 setup_slack_ns=0.050549 hold_slack_ns=0.00127
    SIGNOFF PASS kratie_ni_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals pass with 146 cells added against 150 and 0 moved against 300, and the frozen comparison finds no
change to ports, pins, outline, clock tree or base placement. Setup slack is +50.5 ps and hold +1.3 ps, as in
run 18, coverage is 100% of lines and 99.7% of branches, and all mutants are caught (30 of 30, 20 of 20 in
control). This sign-off runs the bench's ``pacing`` test, which release 1.0's did not. The project's checks that followed passed:
``check-scan`` (13,046 flops, chains 1 and 4 take the four new ``clk`` flops and chain 11 the four new ``aclk``
flops, 73 in all, the ``clk`` chains within 2 flops, each chain shifted through), ``check-xprop``, ``check-slvt``
(6.45% of 61,378 cells), ``check-utilization`` (56.15% at the start, counting the revision's synthesized
cells) and ``check-skew`` (28.6 ps at SS and 20.3 ps at FF from the clock's mean, of 4,151 port registers),
then ``make eco-equiv``, whose equivalence tool proved the routed netlist equal to the revised RTL
(EQUIVALENT), which run 18 had not finished.

``make signoff`` ended with exit status 0, 3 hours 36 minutes after it started.

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` then built both revisions' views in the same clone (6 and 7 minutes),
and ``check-handoff`` read every view back (PASS for each). Each corner's Liberty model is written in a session
with only that corner's libraries, and the models differ as the corners do: the base's earliest clock-to-output
of ``ring_cw_out_valid`` is 443.2 ps in the slow model, 306.3 ps in the typical one and 228.1 ps in the fast one
(the revision's 445.6, 308.0 and 229.6 ps).

Rebuilds
--------

The base's final DEF, database, netlist and parasitics of the clean build equal those of run 18's build folder
byte for byte, and so do the revision's patch, final DEF, database, netlist and parasitics. The revision has
thus been built twice, from an empty build folder here and in the project's build folder in run 18, with the
same cells, places and wires.

What was not done
-----------------

- The base's whole run did not apply the lock check, for the reason above. It passed in a run of its own.
- The three bench cases of the DR-36 windows that the commits after 64c5292 add to the sign-off's run list
  were not part of this run. With them, ``signoff run --only lock,design,bench`` passed on each revision
  (15 of 15 bench items, 152 s on the base and 134 s on the revision).
- DR-34, DR-35 and DR-37 stay in the RTL. The park rule that the message model accepts for DR-34 and DR-35
  (finding 13 of *Protocol model results*) is not in the RTL.
- The revision's hold slack stays thin, the base's global route still ends with one overflowing edge, and the
  room for the patch still stands away from this base's grant drivers, as run 18 recorded.
