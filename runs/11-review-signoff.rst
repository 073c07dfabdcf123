Second review's RTL, and the flow that closes DR-7 and port skew
================================================================

The RTL that settles DR-17 to DR-22 (the marked response slot, slot reservations with their owner and the
request-first exception, the held response row and the retry bank's next register) adds 1,414 flops, and
synthesis gives 42,119 cells against 37,553. The outline follows the synthesis: a core of 174.85 by 116.64 um
at 56.0%. The flow was changed in the same step:

- The repairs before the tree, after it and at global route hold every retry grant endpoint to one ``clk``
  period less 150 ps. Synthesis lists the 1,170 endpoints, and the report now also matches registers whose
  names took an enable suffix.
- Each clock gate moves to the centroid of its registers before the tree is built. After the tree, a port
  register more than 12 ps from its clock's mean arrival in the flow's estimate moves to a nearby free leaf
  nearer the mean (two registers of ``u_rsp`` on ``slc_rsp_ready``, which sat 32.7 ps late on a deep leaf).
- ``check-skew`` times a final layout on its extracted parasitics. The placement estimate takes clock wires at
  the platform's 51 ohm/um and read the same tree up to 20 ps later.
- Paths between ``clk`` and ``aclk`` carry 53 ps of set-up and 28 ps of hold uncertainty (DR-20).

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on commit 97f3227 (12 testbench runs) rebuilt the layout
from an empty build folder and ran the sign-off command whole in 82 minutes::

    PASS  crossings    5 of 5 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  slack        39 of 39 items passed, 738 s
    PASS  coverage     3 of 3 items passed, 800 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1285 s
    FAIL  gatesim      22 of 24 items passed, 1351 s
            fail synth/test=random,seed=2,tile=0: fails from seed1, seed2, ones: BENCH FAIL: model: ring 0
            empty slot marked 0 reserved 0, the model has 1 and 0 (test random, edge 13)
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  mutants      2 of 2 items passed, 1497 s
    ERROR sdc          0 of 1 items passed, 4491 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL kratie_ni (not signed off): 23 passed; failed: gatesim, clocks, sdc, constrained, exceptions

The gate-level runs start from random and all-ones flop values. The reference model cleared its valid flags at
reset but not the flits of its input and middle registers, so after reset it read stale slot bits there and
expected tile 0's mark two slots after the block made it. The block was right: its registers hold the empty
slots that the bench drives during reset. The model now clears those flits (commit 105154a), every run passes
from zero, random and all-ones values in RTL simulation, and ``signoff run --only bench,gatesim`` then passed
24 of 24 gate-level items on the same layout.

The clocks, sdc, constrained and exceptions checks share one single-threaded audit of the port registers,
which took 51 minutes for run 10's 3,099 port registers and ran past the 60-minute time-out for these 4,147.
``patience = 3`` now triples the time-outs. The four checks stand in ``signoff/pending`` until a whole run
reaches them.

The project's own checks after the run: ``check-scan``, ``check-xprop``, ``check-slvt`` (5.31% of 62,519
cells), ``check-utilization`` (56.00% at the start) and ``check-skew`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (RTL before the review)
     - run 11
   * - synthesized cells, flops
     - 37,537, 11,600
     - 42,119, 13,006
   * - setup slack at SS, flow after route / sign-off (ps)
     - +41.3 / +52.6
     - +59.1 / +55.2
   * - hold slack at FF, flow / sign-off (ps)
     - +7.4 / +6.8
     - +8.8 / +7.9
   * - worst DR-7 endpoint group after route (ps, against 150)
     - +41.5 (11 groups below)
     - +186.8 (none below)
   * - port registers from the mean, SS / FF (ps, against 30)
     - 34.4 / 38.4 (placement estimate)
     - 24.8 / 13.3 (extracted)
   * - hold on paths between ``clk`` and ``aclk`` at FF (ps)
     - not reported
     - +41.8, with 28 ps of uncertainty
   * - global route overflow, router violations
     - 88, 0
     - 103, 0
   * - IR drop, power
     - 1.25%, 128.9 mW
     - 1.24%, 129.5 mW
   * - lines, branches, mutants (control)
     - 100%, 100%, 30 of 30 (19 of 20)
     - 100%, 99.6%, 100% (90%)

Not run on this layout: the whole sign-off after the model fix, and the four audit checks. The mutants check
passed, but two control mutants survived (an inverted ``as_slots[2]`` term at ``rtl/admission.v`` line 116 and
a stuck low-nibble compare at line 93). A check added to the oldest test (commit d59dc93) kills the first, and
``signoff run --only mutants`` then left the second alone, 19 of 20 control mutants caught.
