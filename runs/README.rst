Runs
====

Each row is a run of the layout flow that decided something. Slack is at the slow corner for setup and at the fast
corner for hold, on the stage's own parasitics (placement estimate, global routes, or extraction read for each
corner); the hold repair aims at 10 ps (15 ps in run 2). Overflow is in tracks over the adjusted capacity at the end
of global routing, DRC is the detailed router's violation count, and area is the standard cells' (fill, taps and the
3,932.5 um2 of macros left out) with the utilization of the core counting macros and taps. The records beside this
file give the causes and the fixes.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `1 <01-placed-route-trial.rst>`_
     - a32738e, 32 entries
     - trial global route of the placement
     - +29.2
     - 0
     - -10.0 before the tree
     - 1,908
     - not run
     - 6,425 placed, 59.2%
   * - `2 <02-first-clock-tree.rst>`_
     - f8316b6 with fixes, 48 entries
     - global route, stopped
     - +24.8
     - 0
     - +15.0
     - 1,375
     - not run
     - 8,190, 64%
   * - `3 <03-crossing-band.rst>`_
     - same
     - global route
     - +43.9
     - 0
     - +9.9
     - 118
     - not run
     - 7,986, 63%
   * - `4 <04-tall-band.rst>`_, `5 <05-first-route.rst>`_
     - 21294c2
     - GDS
     - +31.0
     - 0
     - +7.8
     - 39
     - 18
     - 8,266, 65%
   * - `6 <06-clean-route.rst>`_
     - 21294c2
     - GDS, timing sign-off
     - +31.9
     - 0
     - +8.0
     - 57
     - 0
     - 8,231, 64%
   * - `7 <07-whole-signoff.rst>`_
     - 21294c2
     - GDS, whole sign-off: FAIL on structure, crossings, drc, record
     - +33.2 (sign-off +44.4)
     - 0
     - +8.5 (sign-off +7.7)
     - 58
     - 0 (router); deck: 771 V6.S.1-2-3 and 72 M7.W.2 beyond stock
     - 8,135, 64%
   * - `8 <08-grid-via-stacks.rst>`_, `whole result <09-whole-signoff-grid.rst>`_
     - 21294c2
     - GDS, whole sign-off: 28 checks pass, the record fails only on its own pending row
     - +41.3 (sign-off +52.6)
     - 0
     - +7.4 (sign-off +6.8)
     - 88
     - 0 (router); deck: none beyond stock
     - 8,251, 65%
   * - 8 rebuilt, `whole result <10-signoff-pass.rst>`_
     - 21294c2
     - GDS, whole sign-off: SIGNOFF PASS
     - +41.3 (sign-off +52.6)
     - 0
     - +7.4 (sign-off +6.8)
     - 88
     - 0 (router); deck: none beyond stock
     - 8,251, 65%
   * - `11 <11-review-signoff.rst>`_
     - 97f3227, 48 entries, second review's rules
     - GDS, whole sign-off: FAIL on gatesim (bench model, fixed in 105154a) and four checks ended by the audit's
       time-out
     - +59.1 (sign-off +55.2)
     - 0
     - +8.8 (sign-off +7.9)
     - 103
     - 0 (router); deck: none beyond stock
     - 9,196, 65%
   * - `12 <12-global-route.rst>`_
     - 97f3227 (commit e58f8b4)
     - GDS, whole sign-off: SIGNOFF PASS
     - +61.7 (sign-off +69.2)
     - 0
     - +3.9 (sign-off +2.4)
     - 6
     - 0 (router); deck: none beyond stock
     - 9,070, 64%
   * - `13 <13-m6-reserve.rst>`_
     - 97f3227 (commit f067b8d)
     - GDS, whole sign-off: SIGNOFF PASS
     - +60.0 (sign-off +55.7)
     - 0
     - +4.8 (sign-off +4.0)
     - 0
     - 0 (router); deck: none beyond stock
     - 9,076, 64%
   * - `14 <14-retry-pacing-eco.rst>`_
     - 97f3227 with eco/rtl.patch (commit 4795960)
     - ECO on run 13's layout, whole sign-off: SIGNOFF OPEN (goals on added and moved cells)
     - +26.0 (sign-off +51.0)
     - 0
     - +3.9 (sign-off +2.3)
     - 115 / 14 (full reroute, before / after repair)
     - 0 (router); deck: none beyond stock
     - 9,221, 64%
   * - `15 <15-ready-base.rst>`_
     - 497b7f1, retry grants kept (layout of commit d433d9a)
     - GDS, routed repair, whole sign-off: SIGNOFF PASS
     - +48.8 (sign-off +47.8)
     - 0
     - +10.6 (sign-off +9.7)
     - 9 / 5 (first route / after repairs)
     - 0 (router); deck: none beyond stock
     - 9,002, 64%
   * - `16 <16-eco-on-ready-base.rst>`_
     - 497b7f1 with eco/rtl.patch (commit d182797)
     - ECO on run 15's layout, whole sign-off: SIGNOFF FAIL, 27 checks passed; clock slew at the new flop open
     - +41.0 (sign-off +46.5)
     - 0
     - +10.4 (sign-off +9.7)
     - 0 (274 nets routed again)
     - 0 (router); deck: none beyond stock
     - 9,014, 64%
   * - `17 <17-release.rst>`_
     - 497b7f1, gaps over the columns kept to 30% (release commit d18bf39)
     - clean checkout to GDS, routed repair, whole sign-off with the release bars: SIGNOFF PASS
     - +59.8 (sign-off +71.2)
     - 0
     - +11.0 (sign-off +10.9)
     - 0 / 0 (first route / after repairs)
     - 0 (router); deck: none beyond stock
     - 9,195, 65%
   * - `17 <17-release.rst>`_
     - 497b7f1 with eco/rtl.patch (release commit d18bf39)
     - ECO on run 17's base, whole sign-off with the release bars: SIGNOFF PASS, 140 cells added, 0 moved
     - +46.7 (sign-off +66.5)
     - 0
     - +11.0 (sign-off +10.9)
     - 0 (279 nets routed again)
     - 0 (router); deck: none beyond stock
     - 9,208, 65%
   * - `18 <18-park-and-reset.rst>`_
     - 3905ea2, bit-15 park rule and DR-36 reset rules (commit 6971967)
     - GDS, routed repair, whole sign-off with ``--record``: SIGNOFF PASS
     - +39.7 (sign-off +51.1)
     - 0
     - +11.1 (sign-off +11.0)
     - 1 / 1 (first route / after repairs)
     - 0 (router); deck: none beyond stock
     - 9,091, 64%
   * - `18 <18-park-and-reset.rst>`_
     - 3905ea2 with eco/rtl.patch (commit 6971967)
     - ECO on run 18's base, every net routed again, whole sign-off with ``--record``: SIGNOFF PASS, 29 checks
     - +42.7 (sign-off +50.5 ps)
     - 0
     - +3.9 (sign-off +1.3 ps)
     - 1 (full route, one track, free tracks)
     - 0 (router); deck: none beyond stock
     - 9,104, 64%
   * - `19 <19-release.rst>`_
     - 3905ea2 (release commit 64c5292)
     - clean checkout to GDS, routed repair, whole sign-off with the release bars: SIGNOFF PASS, the same
       layout as run 18 byte for byte
     - +39.7 (sign-off +51.1)
     - 0
     - +11.1 (sign-off +11.0)
     - 1 / 1 (first route / after repairs)
     - 0 (router); deck: none beyond stock
     - 9,091, 64%
   * - `19 <19-release.rst>`_
     - 3905ea2 with eco/rtl.patch (release commit 64c5292)
     - ECO on run 19's base from the clean checkout, whole sign-off with the release bars: SIGNOFF PASS, 30
       checks, 146 cells added, 0 moved, the same layout as run 18 byte for byte
     - +42.7 (sign-off +50.5)
     - 0
     - +3.9 (sign-off +1.3)
     - 1 (full route, one track, free tracks)
     - 0 (router); deck: none beyond stock
     - 9,104, 64%
   * - `20 <20-park-rule-layout.rst>`_
     - 32655a0, first RTL of the park rule (park words to both stops)
     - detailed route, stopped: 9 violations on M6 over the counterclockwise retry macros, extraction refused
     - +2.6 at global route
     - 0
     - +10.4 at global route
     - 26 (one column at the west strip's east edge)
     - 9 (router)
     - 9,297, 65%
   * - `20 <20-park-rule-layout.rst>`_
     - 32655a0 (commit 6569615)
     - routed repair and whole sign-off with ``--record``: SIGNOFF PASS, 28 checks, own checks pass
     - +29.5 (sign-off +40.7)
     - 0
     - +5.9 (sign-off +5.9)
     - 6
     - 0 (router); deck: none beyond stock
     - 9,387, 66%
   * - `20 <20-park-rule-layout.rst>`_
     - 32655a0 with eco/rtl.patch (commit 6569615)
     - ECO on run 20's base with the base's clock wiring kept, whole sign-off with ``--record``: SIGNOFF PASS,
       29 checks, 147 cells added, 0 moved; ``check-utilization`` fails (57.32% at the start)
     - +29.5 (sign-off +40.2)
     - 0
     - +6.0 (sign-off +6.0)
     - 6 (base)
     - 0 (router); deck: none beyond stock
     - 9,400, 66%
   * - `21 <21-release.rst>`_
     - 32655a0 (commit c9d89b5)
     - release 1.2 from a clean checkout, whole sign-off with the release bars: SIGNOFF PASS, 29 checks, own
       checks pass; layout equal to run 20's
     - +29.5 (sign-off +40.7)
     - 0
     - +5.9 (sign-off +5.9)
     - 6
     - 0 (router); deck: none beyond stock
     - 9,387, 66%
   * - `21 <21-release.rst>`_
     - 32655a0 with eco/rtl.patch (commit c9d89b5)
     - release 1.2, ECO on run 21's base, whole sign-off with the release bars: SIGNOFF PASS, 30 checks, 147
       cells added, 0 moved, own checks pass (utilization 56.83% counting the patch)
     - +29.5 (sign-off +40.2)
     - 0
     - +6.0 (sign-off +6.0)
     - 6 (base)
     - 0 (router); deck: none beyond stock
     - 9,400, 66%
   * - `22 <21-release.rst>`_
     - 32655a0 (commit b1c5d55), ten more bench cases
     - whole sign-off of both revisions in the project's build folder, no release bars: SIGNOFF PASS, 29 and
       30 checks, own checks pass; layout equal to run 21's
     - +29.5 (sign-off +40.7 and +40.2)
     - 0
     - +5.9 (sign-off +5.9 and +6.0)
     - 6
     - 0 (router); deck: none beyond stock
     - 9,387 and 9,400, 66%
