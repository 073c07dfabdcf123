# Kratie-NI

Kratie-NI is the age-ordered ring network interface of one L2 home slice. It sits between the tile's stops on
two counter-rotating rings and the slice pipeline, sinks the 352-bit flits addressed to its tile, passes the
others on, injects the slice's own flits, and hands requests and response beats to the slice oldest first.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 two-port register-file macros, and is signed off
as the level `kratie_ni`.

![layout](doc/layout.png)

The picture is the final routed and filled layout (power grid left out) built from commit 6dbcb58 by
`make layout-image`: the 16 register files stand in two rows of facing column pairs, with the slice ports
along the north edge and the ring ports on the west and east edges.

## Targets and results

Figures come from run 12 ([runs/12-global-route.rst](runs/12-global-route.rst)): the RTL, testbench,
constraints and scripts of commit e58f8b4 (layout of commit 6dbcb58), built by `make signoff`, with the
sign-off command run whole. A figure that rests on the register files' typical-only timing views is an
estimate.

| target | required | measured | by |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV and 33 ps uncertainty | slack >= 0 at 1.111 ns | +69.2 ps in both modes' sign-off slack check (flow after routing +61.7 ps) | `signoff` slack |
| hold at FF with 8 ps uncertainty | slack >= 0 | +2.4 ps (flow +3.9 ps) | `signoff` slack |
| paths between `clk` and `aclk`, 20 ps of pin skew added | slack >= 0 with 53 ps setup and 28 ps hold uncertainty | setup +169.2 ps, hold +51.4 ps (flow report) | flow, `signoff` slack |
| throughput to the slice | 1000 beats per 1000 cycles | 1000 from both rings, 1000 from the clockwise ring alone | `+test=workload` |
| pass latency, request latency | 3 cycles, at most 4 cycles | 3, 3 | testbench cycle model |
| size | about 48,000 cells (corrected to 38,000 in the specification, see Status) | 42,119 synthesized cells, 13,006 flops, `AS_ENTRIES` 48 | synthesis |
| outline, starting utilization | near 3:2, 56% | 174.85 x 116.64 um core (1.50:1), 56.00% | `check-utilization` |
| SLVT share | at most 28% | 6.38% of 62,293 cells | `check-slvt` |
| signal layers | M1 to M7, M8 and M9 for power | as set; router violations 0; 6 single-track overflows at the end of global routing | flow settings, `signoff` routing |
| DRC, no class of error beyond a stock block's | none | none (44 of 216 windows) | `signoff` drc |
| static IR drop per rail | at most 3% | 1.24% (VSS; VDD 1.14%) at the workload's power, 129.4 mW | `signoff` ir, power |
| port registers to clock mean | within 30 ps | 16.8 ps at SS, 14.4 ps at FF, of 4,147 registers | `check-skew` |
| DR-7 reserve on cycle-1 endpoints of the retry grant | 150 ps at SS | 169.2 ps or more on all 52 endpoint groups after routing | flow DR-7 report |
| scan | 12 chains | 11 `clk` chains of 1,175 to 1,176 flops and one `aclk` chain of 69, 128 bits shifted through each | `check-scan` |
| no unknown control output after reset | none | none, on the RTL and the netlist | `check-xprop` |
| RTL coverage | 90% lines and branches | 100%, 99.6% | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | `signoff` mutants, `--only mutants` |

## Status

The base stepping is **signed off**: run 12 ([runs/12-global-route.rst](runs/12-global-route.rst)) gave
SIGNOFF PASS on commit e58f8b4, with 28 checks passed in both modes (`func` and `shift`) and the project's own
checks passing after it. Later commits change documents, the hand-off target, the pipeline model and the
retry pacing revision's patches in `eco/`, none of which the base's sign-off reads. The one pending row,
`cell_count`, stands because the locked limits plan 96,000 cells where the requirements plan about 48,000;
the largest accepted `AS_ENTRIES` gives 42,119, so the specification corrects the planned size rather than
padding the design.

**RTL freeze.** The RTL of commit 97f3227 is frozen. From here on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. Coverage is part of continuous integration.

Closed in run 12: the four audit checks (clocks, sdc, constrained and exceptions, 79 minutes with
`patience = 3`), the last surviving control mutant (now 20 of 20), and most of the global-route overflow
(from 103 to 6 single-track edges). Closed in run 11: the DR-7 reserve, port-register skew within 30 ps at
both corners, the 20 ps pin skew between `clk` and `aclk`, and the second review's six cases.

Open:

- Global routing still ends with 6 single-track overflows, all with free tracks, beside the register files'
  pin edges and over the columns; the router closes them with 0 violations. The plan asks for none.
- Hold slack at FF is +2.4 ps at sign-off. It met +8.8 ps in run 11, and fell when the routes near the new
  placement strips changed; the worst path is a scan shift path between two clock leaves 38.6 ps apart. No
  hold repair runs after detailed routing.
- A reset of one tile alone clears the slot marks on both rings; the integration notes make the chip reset
  tile 0 with it and hold the reset for a full circuit. The block does not restore a lost mark by itself.
- A request that is parked to make room can sit in a slot that another stop reserved, which the held request
  then may not use, so that park frees nothing.
- The protocol models bound the injection waits on rings of three stops; the bounds for the 64-stop ring
  (about 991 cycles for a request and 735 for a response beat) are argued from the traces, not checked.
- The counterexample variant `dr6_no_mask` of `make model` reported a different error first in 2 of 30
  repeated runs, so that variant can fail the target by chance.
- The park drain rule and the injection port's skid register were added after the first review and have had
  no separate review.
- The retry pacing revision has RTL and testbench patches in [eco/](eco/README.rst), whose 12 runs pass
  (`make eco-bench`), but no netlist change, layout, equivalence proof or sign-off. A review of its plan
  found ten faults (DR-23 to DR-32 in [doc/design_review.rst](doc/design_review.rst)), and the plan is fixed
  for them: a paced retry head keeps its slot, `T` acts from the second `clk` cycle, the flags of `F` reach
  7, and the revision adds eight flops rather than two (*Kratie-NI specification*, section Retry pacing).
  The pipeline model follows the fixed rule and passes at `T` 2 and 3, but no counterexample variant yet
  shows what the kept slot changes. The revision's testbench does not cover `TRK_SLOTS` below `T`. The
  four-state reset check's RTL part, run by hand on `build/eco/src`, passes, but no retry head waits in it,
  so it does not exercise the `clk` copy of `T`, which has no reset (it passed with `T`'s reset removed too).

The block is one level, so the sign-off command's timing is its flat timing, and no separate flat timing run
is needed.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the flow through global
placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of that netlist against the RTL, the early sign-off on the placed
DEF, and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL, with its verdict and figures |
| `make model` | the three protocol models and their deliberately wrong variants (outside CI, about 8 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each redone only when its inputs' content changes |
| `make handoff` | the views of the final layout for the top level in `build/handoff/`: GDS, netlist, DEF, abstract LEF, the constraints, and a Liberty model and SPEF at the slow, typical and fast corners, each corner in a session of its own, then read back by `make check-handoff` |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command whole and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-scan`, `check-xprop`, `check-slvt`, `check-utilization`, `check-skew` | the project's own checks |
| `make layout-image` | the picture above |
| `make eco-src`, `eco-bench` | the retry pacing revision's sources (the base with `eco/*.patch` applied) in `build/eco/src`, and its testbench runs |

`build/` holds every result and is never committed. Make it a link to a folder under `/var/cache` by hand.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS counts),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout and Rumur (for
`make model`, Debian package `rumur`). The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in [tools/README.rst](tools/README.rst), which is the only
place that names them.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking and power grid
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [formal/RESULTS.rst](formal/RESULTS.rst): the protocol models
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
