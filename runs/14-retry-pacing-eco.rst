Retry pacing revision: the netlist patch, its layout and its sign-off
=====================================================================

The revision (``eco/rtl.patch``) changes the retry grants, adds eight flops and a field of ``ADMIT``, and goes
into the routed base of run 13 as a patch: macros, grid and clock tree frozen, at most 150 cells added and 300
moved. ``make eco-signoff`` signs it off with ``signoff/kratie_ni_eco.toml``. How the patch is found, proved and
placed is in ``eco/README.rst``.

Finding the patch
-----------------

The base's synthesis shares the retry grants' logic with their readers. The routed netlist has 62 nets that
carry a grant or its inverse, and about 70 registers whose next state it builds from the grants' own terms
rather than from a grant net: the retry banks' levels and pending flags, the anti-starvation buffer's record,
the park flags and their clock gates, the admission unit's age-order flags and oldest source, the middle
registers' valid flags and the counters' event flags. Each of those needs its own copy of revised logic, and
the copies are most of the patch.

.. list-table:: Patch variants, cells of the patch before timing repair
   :header-rows: 1

   * - variant
     - cells added
     - outcome
   * - grant nets driven by a copy of the revised grant's logic
     - 282 to 313
     - dropped for the next row
   * - all 20 of the admission unit's output wires kept and cut
     - 359
     - dropped: larger
   * - each grant as the base grant AND a pacing term
     - 300
     - dropped: not equivalent (below)
   * - each grant as a choice between the base grant and the paced grant, found by random draws only
     - 376
     - dropped: not equivalent (below)
   * - the choice form, reached gates always copied, grants cut to a free value, 33 counterexamples drawn
     - 567, of them 8 flops and 2 input buffers; 313 base cells removed
     - kept: ``make eco-cones`` proves all 1,182 reached endpoints, and the sign-off's equiv check passes

The first patches matched the sign-off command's own check only where random draws reach. The AND form equals
the revision only where the free-slot flags form a thermometer code, which every reachable state has but a
register-by-register comparison does not assume; the sign-off's equiv check found 1,418 registers and the four
retry macros' read enables different from the revised synthesis. The choice form then failed on 1,153
registers, because nets had been matched by their values where two 16-bit stamps are equal or a grant is held
back, which about one draw in 6,000 reaches. For example an inverter of a response-buffer term stood in for an
OR of the admission unit that differs from it only there. The finder now copies every gate that a grant or a new
flop reaches, finds the endpoints that read the grants' own terms by cutting the grant nets in both netlists to
one free value, and draws equal stamps and held-back grants often. A Yosys miter of each group of cones proves
the result, and each counterexample became a draw of the next round (33 counterexamples in all).

Layout
------

An incremental route of the changed nets left 229 edges over capacity and 899 router violations, nearly all
shorts on M6 over ``u_retry_cw.u_sram_hi``, where M6 is full (run 13). The layout therefore routes the whole
block again with the flow's settings, keeping every cell, the tree and the grid.

.. list-table:: Layout variants, flow figures after routing at SS / FF
   :header-rows: 1

   * - variant
     - setup / hold (ps)
     - router violations
     - outcome
   * - no repair of the copied gates
     - -295.9 / -78.6
     - 0
     - the anti-starvation record's select, a chain of copied gates with a fanout of 23, and the new path from
       ``aclk`` to the ``clk`` copy of ``T``
   * - copied gates repaired at placement parasitics, base held, set-up margin 10 ps
     - -0.1 / +3.5
     - 0
     - margin raised to 25 ps, ``aclk`` to ``clk`` hold given 20 ps more
   * - as above, after the patch grew to 567 cells
     - not reached
     - 32, 32, 68 in three router calls
     - shorts on M6 beside the east pin edge of ``u_retry_cw.u_sram_hi``, where the patch's cells had filled the
       pin-edge strip; the strips are now blocked for them
   * - strips blocked
     - -10.5 / -0.2
     - 0
     - the copied cones of the oldest source and the record, placed up to 14 um away
   * - and repair of any cell on the new global routes
     - +12.7 / +4.5
     - 0 after three calls
     - 5,477 cells changed and 3,671 base cells moved
   * - and that repair with the base's cells marked by ``set_dont_touch`` (kept)
     - +26.0 / +3.9
     - 0 after three calls
     - the repair added about 1,300 buffers and resized 20 base cells, and 1,977 base cells moved

Two faults were found on the way and fixed: the new flops' names were stored without the escaped bit index
that the base's registers have, so the sign-off's extraction left their 32 nets without parasitics, and the
first repair drew cells from the kit's barred list.

Sign-off
--------

``make eco-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on commit 4795960 first proved the patch's cones
(``CONES PASS``, 1,182 endpoints in 8 groups), then ran the sign-off command whole in 67 minutes::

    PASS  equiv        6 of 6 items passed, 296 s
    PASS  slack        39 of 39 items passed, 412 s
    PASS  frozen       7 of 7 items passed, 456 s
            note: clock_tree: frozen.except allows 10 changes
            note: placement: frozen.except allows 2290 changes
    PASS  rtl, lvs, drc, ir, power, gatesim, mutants, coverage, bench, routing, electrical, parasitics
    PASS  exceptions, clocks, constrained, sdc
    OPEN  goals        1 of 3 items passed, 0 s
            fail cells_added: 2179 (at most 150)
            fail cells_moved: 1977 (at most 300)
    figures: ... cell_area_um2=9221.4 power_mw=129.61 setup_slack_ns=0.051019 hold_slack_ns=0.002261 ...
    SIGNOFF OPEN kratie_ni_eco (not signed off): 28 passed; open: goals

The frozen comparison counts 2,179 cells added, 313 removed, 20 resized and 1,977 moved. The equivalence tool
proves the routed netlist equal to the revised RTL (``make eco-equiv``), and the project's checks pass on the
revision: ``check-scan`` (12 chains, 13,010 flops, clk chains within 2), ``check-xprop``, ``check-slvt`` (6.64%),
``check-utilization`` and ``check-skew`` (18.1 ps at SS and 15.5 ps at FF). IR drop is 1.24% (VSS) at 129.6 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 13)
     - revision
   * - setup / hold slack at sign-off (ps)
     - +55.7 / +4.0
     - +51.0 / +2.3
   * - flow after routing, setup / hold (ps)
     - +60.0 / +4.8
     - +26.0 / +3.9
   * - standard-cell area (um2)
     - 9,076
     - 9,221
   * - power, IR drop
     - 129.4 mW, 1.24%
     - 129.6 mW, 1.24%

What is not met: the specification's 150 added and 300 moved cells (``cells_added`` and ``cells_moved`` in
``signoff/pending``). Why detailed placement moved base cells that it had locked was not found. A smaller
patch needs a base whose synthesis keeps the retry grants as nets, which the frozen base does not.
