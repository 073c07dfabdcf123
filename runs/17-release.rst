Release 1.0: column gaps, clock leaves of the new registers, and both revisions from a clean checkout
=====================================================================================================

Run 15 left the base with five gcell edges over the adjusted capacity at the end of global routing, and run 16
left the retry pacing revision with one clock pin over the slew limit. This run fixes both at their cause and
signs off both revisions from a clean checkout of the release commit.

Global-route overflow of the ECO-ready base
-------------------------------------------

The overflowing edges sat where wires cross the west column of register files (x = 22.41 to 30.77 um), in the
gap between the macro rows (y = 34.48 to 43.20 um), at both ends of the column: 6 of the 9 edges of the first
route at x = 22.8 um and 2 at x = 28.5 um. Over a column, M2 and M4 are blocked by the macros, so the gap is the
main M2 and M4 path between the west strip and the first channel.

Two placement changes since run 13 filled that gap, and neither came from the rooms:

- The admission unit's free-slot counters (``used_count``, ``free_at``, ``free_ge``, ``spare_ge``,
  ``grants_count``, about 130 cells) moved from the channel at x = 32 to 40, y = 15 to 26 um into the west end
  of the gap, at x = 17 to 24, y = 30 to 41 um. The clock tree stage's hold repair then put 91 hold buffers in
  the gap over the column, against 6 in run 13.
- The write and first prefetch registers of ``u_rspbuf_cw.u_sram_3`` moved behind the column, although its pins
  face east (62 of 64 of each, against 14 and 1 in run 13), so its read data crossed the column westwards.

.. list-table:: The gap over the west column, read from the global routes
   :header-rows: 1

   * - figure
     - run 13
     - run 15
     - run 15's netlist placed without the rooms
   * - cell area in the gap (of it hold buffers)
     - 57% (1%)
     - 62% (11%)
     - 61% (12%)
   * - route guide crossings on M2, M4 and M6 at x = 22.8 um in the gap
     - 266
     - 331
     - 274
   * - of them admission unit nets
     - 29
     - 71
     - 23
   * - crossings of ``u_rspbuf_cw`` nets at x = 28.5 um
     - 5
     - 88
     - 56

None of the 15 kept nets passes near these edges (all lie between x = 41.9 and 66.6 um). Three variants were
placed and routed globally from run 15's netlist:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow, first route / after repairs
     - setup / hold at global route (ps)
     - outcome
   * - run 15
     - 9 / 5
     - +27.7 / +10.1
     -
   * - no rooms
     - 12 / 0
     - +31.6 / -1.2
     - the rooms are not the cause; the gap still overflows after the first route
   * - the 512 write and prefetch registers of ``u_sram_0`` and ``u_sram_3`` fenced into the channel east of
       the column
     - 193 / 74
     - +16.1 / +9.6
     - dropped: the fence keeps other cells out of the channel and crowds the pin edge
   * - the gap over each column kept to 30% in global placement
     - 0 / 0
     - +35.7 / +10.1
     - kept

``flow/keepouts.tcl`` now keeps the gap between the macro rows over every column to 30% in global placement,
as it keeps the pin-edge strips. It frees the gap's tracks and does not shorten the wires that cross the west
column: 60 of the 64 write registers of ``u_sram_3`` still stand behind it. The rooms keep as much space for
the change as before (the slot-flags room at 38% density against 51%, the grant room at 47% against 51%).

Clock leaves of the revision's new registers
--------------------------------------------

Run 16 put each new register on its scan sibling's clock leaf. The ``clk`` copy of ``T`` stood 94 um from
every other register of that leaf, and its clock slew reached 62.6 ps against 60 at TT. ``eco/layout.tcl`` now
gives each new register, once placed, the leaf of the same clock source and polarity (the port or clock gate
above the tree's buffers and inverters) whose nearest register stands closest, fewer loads first on a tie. The
scan chain stays with the sibling. On run 16's base the eight registers then stood 0.4 to 8.3 um from the
nearest register of their leaf (commit 08ec527), and ``signoff run signoff/kratie_ni_eco.toml --only clocks``
on that layout found the worst clock slew at TT at 35.0 ps, on a base register, with no pin over the limit.
Its only failures were the two pending rows for that slew, which were still in ``signoff/pending`` when it
started and have since been removed.

Base results
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - synthesized cells
     - 41,876
     - 41,876
   * - global route, gcell edges over the adjusted capacity, first route / after repairs
     - 9 / 5
     - 0 / 0
   * - router violations, first call
     - 0
     - 0
   * - retry grant endpoints held at 150 ps, worst group after routing
     - 1,170 in 52 groups, +178.1 ps
     - 1,170 in 52 groups, +180.3 ps (``u_admit.used_count``)
   * - routed repair: cells added, resized; hold at its own extraction before / after
     - 989 hold buffers, 221 resized; +7.5 / +10.5 ps
     - 968 hold buffers, 368 resized; +6.2 / +11.0 ps
   * - setup at SS, flow after routing / sign-off
     - +48.8 / +47.8 ps
     - +59.8 / +71.2 ps
   * - hold at FF, flow / sign-off
     - +10.6 / +9.7 ps
     - +11.0 / +10.9 ps
   * - cell area in the sign-off
     - 9,001.5 um2
     - 9,195.0 um2
   * - paths between ``clk`` and ``aclk``, setup / hold (flow)
     - +256.0 / +40.0 ps
     - +272.8 / +37.7 ps

The gaps cost about 190 um2 of cell area, mostly hold buffers of the clock tree stage, which finds more hold
to repair with the logic spread out of the gaps.

The revision on the new base
----------------------------

The patch finder gives 125 cells on the new base (124 on run 15's) and removes 22 dead base cells (23): one
cell of ``u_csr`` that the patch removed on run 15's base stays in use here. ``eco/frozen_except.py`` wrote
the frozen exceptions again (commit 9884480). The eight new registers took leaves whose nearest register
stands 0.1 to 8.3 um away.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - cells added by the patch, and by its repair and slew buffers (of them slew buffers); the sign-off's count
     - 124, 15 (2); 140
     - 125, 15 (4); 140
   * - base cells moved, resized, removed
     - 0, 0, 23
     - 0, 0, 22
   * - nets routed again by the layout script, router violations
     - 276, 0
     - 279, 0
   * - setup at SS, flow / sign-off
     - +41.3 / +46.5 ps
     - +46.7 / +66.5 ps
   * - hold at FF, flow / sign-off
     - +10.4 / +9.7 ps
     - +11.0 / +10.9 ps
   * - paths from ``aclk`` to ``clk``, setup / hold (flow)
     - +119.2 / +28.0 ps
     - +153.9 / +33.2 ps
   * - clock slew at TT, worst pin
     - 62.6 ps at the ``clk`` copy of ``T``
     - 28.6 ps, at a base register

``make eco-cones`` proved all 1,182 endpoints that a grant or a new flop reaches (CONES PASS), and the equivalence
tool proved the routed netlist equal to the revised RTL (EQUIVALENT).

Recording
---------

The sign-off command takes no ``--record`` in a release run ("CI and releases compare figures with the
record; write it in a run of your own"). ``runs/signoff.csv`` was therefore renewed first, by
``signoff run ... --only bench,size,placement,routing,power,slack --record`` on each revision's layout,
built from an empty build folder with ``NUM_CORES=8`` from commit 4967728, whose layout inputs the next two
commits leave unchanged (commit d18bf39). The rows of the
constrained and exceptions audits were not run there and stayed from the earlier record, and the release run
compared them.

Release run
-----------

A clone of commit d18bf39 with an empty build folder ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``,
with only ``PATH`` and an empty ``HOME`` set. It built every stage, ran the sign-off command whole with the
release bars on ``kratie_ni``, the project's own checks, then ``make eco-signoff``, which built the revision
and ran its sign-off and checks the same way. The base's final DEF, netlist and parasitics equal those of the
build that the record was written from, byte for byte, and so do the revision's.

The base stepping's sign-off ran whole in 65 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 402 s
    PASS  slack        39 of 39 items passed, 567 s
    PASS  bench        16 of 16 items passed, 578 s
    PASS  coverage     3 of 3 items passed, 757 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1205 s
    PASS  ir           2 of 2 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  clocks       16 of 16 items passed, 3927 s
    PASS  exceptions   3 of 3 items passed, 3927 s
    PASS  constrained  19 of 19 items passed, 3928 s
    PASS  sdc          21 of 21 items passed, 3931 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=41876 die_area_um2=20723 core_area_um2=20407 cell_area_um2=9195 ...
             power_mw=129.43 period_ns=1.111 setup_slack_ns=0.071153 hold_slack_ns=0.010879
    SIGNOFF PASS kratie_ni: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

IR drop is 1.24% on ``VSS`` and 1.14% on ``VDD`` (8.7 and 7.95 mV), the worst clock slew at TT 28.6 ps, DRC
clean, coverage 100% of lines and 99.6% of branches, and all mutants are killed (30 of 30, 20 of 20 in
control). The project's checks that followed passed: ``check-scan`` (11 ``clk`` chains of 1,175 or 1,176
flops and one ``aclk`` chain of 69, 13,002 flops), ``check-xprop``, ``check-slvt`` (6.04% of 63,433 cells),
``check-utilization`` (55.85% at the start) and ``check-skew`` (12.4 ps at SS and 8.2 ps at FF from the clock
mean, of 4,147 port registers).

The retry pacing revision's sign-off ran whole in 75 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  frozen       7 of 7 items passed, 376 s
    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        39 of 39 items passed, 435 s
    PASS  bench        16 of 16 items passed, 479 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  coverage     3 of 3 items passed, 1089 s
    PASS  gatesim      24 of 24 items passed, 1527 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  ir           2 of 2 items passed, 1681 s
    PASS  mutants      2 of 2 items passed, 1709 s
            note: survivor 109 (control): ...eco/src/rtl/admission.v:97: '&equal[3:1] & greater[0]' stuck at 0 ...,
                  in the logic of u_admit.new_over_write
    PASS  clocks       16 of 16 items passed, 4480 s
    PASS  sdc          21 of 21 items passed, 4484 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kratie_ni_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals pass with 140 cells added against 150 and 0 moved against 300, with none resized and 22 removed.
Setup slack is +66.5 ps and hold +10.9 ps, IR drop 1.24% on ``VSS`` and 1.14% on ``VDD`` at 129.45 mW, the
worst clock slew at TT 28.6 ps, coverage 100% of lines and 99.7% of branches. The mutants check passes with
30 of 30 and 19 of 20 control mutants caught. The surviving control mutant, 109, breaks the age compare in
the admission unit where two stamps agree in bits 14:4, and no bench run compares two such stamps there. It
was also left alive in run 16, and it has no test in release 1.0. The project's checks that followed passed:
``check-scan`` (13,010 flops; chains 1 and 4 take the four new ``clk`` flops and chain 11 the four new
``aclk`` flops, 73 in all), ``check-xprop``, ``check-slvt`` (6.06% of 63,551 cells), ``check-utilization``
(55.92% at the start) and ``check-skew`` (12.4 ps at SS and 9.0 ps at FF, of 4,151 port registers), then
``make eco-equiv`` (EQUIVALENT).

``make signoff`` ended with exit status 0, 2 hours 52 minutes after it started. ``make handoff`` and ``make
eco-handoff`` then built both revisions' views in the same clone, and ``check-handoff`` read every view back
(PASS for each).

Rebuilds
--------

The layouts of this run were built twice from empty build folders at eight threads, for the record (commit
4967728) and in this release run (commit d18bf39). Both gave the same final DEF, netlist and parasitics of
both revisions, byte for byte. An earlier clean build of commit 7311657, on run 15's base, gave the base and
the revision of the project's build byte for byte too.

Open
----

- The surviving control mutant 109 of the revision needs a directed test of two stamps that agree in bits
  14:4.
- The floorplan check counts the three rooms but does not check the 30% gaps over the columns.
- The rows of the constrained and exceptions audits in ``runs/signoff.csv`` were not renewed (see Recording).
