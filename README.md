# Kratie-NI

Kratie-NI is the age-ordered ring network interface of one L2 home slice. It sits between the tile's stops on
two counter-rotating rings and the slice pipeline, sinks the 352-bit flits addressed to its tile, passes the
others on, injects the slice's own flits, and hands requests and response beats to the slice oldest first.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 two-port register-file macros, and is signed off
as the level `kratie_ni`. A retry pacing revision, `kratie_ni_eco`, changes the admission rule for retry
heads by a netlist patch on the base's routed layout.

![layout](doc/layout.png)

The picture is the base stepping's final routed and filled layout (power grid left out), of release 1.2 (run 21,
commit c9d89b5), drawn by `make layout-image`: the 16 register files stand in two rows of facing column pairs, with
the slice ports along the north edge and the ring ports on the west and east edges.

## Releases and the current state

Release 1.2 is tag `v1.2` (commit c9d89b5, run 21, [runs/21-release.rst](runs/21-release.rst)). It was built
from a clean checkout with an empty build folder and signed off whole with the release bars, and the hand-off
views of both revisions were built and read back (`check-handoff`). It carries the park rule of finding 13 of
the protocol model results, which fixes DR-34 and DR-35, the `aclk` reset that reaches its domain through two
more flops so that `ADMIT` never shows a mix of old and reset bits (DR-38), and the revision's layout that keeps
every clock wire of the base (DR-39). Release 1.1 is tag `v1.1` (commit 64c5292, run 19) and release 1.0 tag
`v1.0` (commit 250e60a, run 17).

| revision | sign-off, run 21 (release 1.2) | own checks |
|---|---|---|
| base stepping, `kratie_ni` | SIGNOFF PASS with the release bars, 29 checks | scan, xprop (RTL, synthesized and final netlist), SLVT, utilization, skew and reset paths pass |
| retry pacing revision, `kratie_ni_eco` | SIGNOFF PASS with the release bars, 30 checks, with 147 cells added and 0 moved | scan, xprop (RTL, synthesized and final netlist), SLVT, utilization, skew and reset paths pass; the clock wiring comparison, the cone proof and the equivalence proof of the routed netlist with the revised RTL pass |

The commits after c9d89b5 add ten directed cases to the bench, change the message model's starvation invariant
on ties and renew documents. They change no RTL or layout input. With the new cases,
`make signoff NUM_CORES=8` on commit b1c5d55 in the project's build folder (run 22) gave SIGNOFF PASS on both
revisions (29 and 30 checks), every project check, the cone proof and the equivalence proof passing, with the
same figures as release 1.2; it did not run from a clean checkout or with the release bars.

## Targets and results

Every figure comes from run 21 (release 1.2, commit c9d89b5) unless named otherwise, and each equals run 20's.
A figure that rests on the register files' typical-only timing views is an estimate.

| target | required | base stepping | retry pacing revision | by |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | SIGNOFF PASS with the release bars, 30 checks, with 147 cells added and 0 moved | `signoff` |
| core clock, setup at SS 0.63 V 100 C with 5% OCV and 33 ps uncertainty | slack >= 0 at 1.111 ns | +40.7 ps (flow after routing +29.5 ps) | +40.2 ps | `signoff` slack |
| hold at every corner with 8 ps uncertainty | slack >= 0 | +5.9 ps at SS, +7.3 ps at FF (flow +5.9 ps) | +6.0 ps at SS, +7.6 ps at FF (run 19: +1.3 ps) | `signoff` slack |
| throughput to the slice | 1000 beats per 1000 cycles | 1000 from both rings, 1000 from the clockwise ring alone | 1000, 1000 | `+test=workload` |
| pass latency, request latency | 3 cycles, at most 4 cycles | 3, 3 | the same RTL outside admission | testbench cycle model |
| size | about 48,000 cells (see Status) | 43,329 synthesized cells in the sign-off's count, 13,049 registers, `AS_ENTRIES` 48 | 134 cells added by the patch, 15 by its repair (the sign-off counts 147 added), 44,635 cells in a fresh synthesis of the revised RTL, which guides the patch | synthesis, `signoff` goals |
| revision's bounds | at most 150 cells added, 300 moved | | 147 cells added, 0 moved, 23 dead cells removed | `signoff` goals |
| clock tree of the revision | frozen | | every wire and via of the 816 clock nets kept; 4 leaves gain 71 elements to the new flops' clock pins alone | `eco-clock-wires`, `signoff` frozen |
| outline | die at most 20,724 um2, near 3:2, 56% at the start | 176.04 x 117.72 um die (20,723 um2), core 174.96 x 116.64 um, 56.79% at the start | the base's; 56.83% at the start counting the cells that the patch adds and removes (a fresh synthesis of the revised RTL would read 57.32%) | `signoff` goals, `check-utilization` |
| SLVT share | at most 28% | 7.49% of 64,563 cells | 7.51% of 64,687 cells | `check-slvt` |
| signal layers | M1 to M7, M8 and M9 for power | as set; global route ends with 6 gcell edges one track over the adjusted capacity, router violations 0 | only the changed nets routed again, router violations 0 | flow, `signoff` routing |
| DRC, no class of error beyond a stock block's | none | none | none | `signoff` drc |
| static IR drop per rail | at most 3% | 1.24% at the workload's power of 129.64 mW | 1.24% at 129.66 mW | `signoff` ir, power |
| port registers to clock mean | within 30 ps | 17.5 ps at SS, 9.8 ps at FF, of 4,147 registers | 17.3 ps at SS, 9.7 ps at FF, of 4,151 registers (run 19: 28.6 and 20.3 ps) | `check-skew` |
| DR-7 reserve on cycle-1 endpoints of the retry grants | 150 ps at SS | 157.2 ps or more on all 1,431 endpoints in 59 groups | not a target of the revision | flow DR-7 report |
| scan | 12 chains | 11 `clk` chains of 1,179 or 1,180 flops and one `aclk` chain of 71, 13,045 flops | the same chains with 8 flops more: 13,053 flops, `clk` chains within 2 flops, each shifted through | `check-scan` |
| no unknown control output after reset | none | none, on the RTL and the synthesized and final netlists, with a retry head waiting | none, on the revised RTL, its synthesized netlist and its final netlist | `check-xprop` |
| no `aclk` data input samples the asynchronously asserted `aclk` reset | none | none | none | `check-reset-paths` |
| RTL coverage | 90% lines and branches | 100%, 100% | 100%, 100% | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | 30 of 30, 20 of 20 in control | `signoff` mutants |

## Status

**Base stepping.** The base stepping of release 1.2 is **signed off**: SIGNOFF PASS with the release bars, 29
checks passed in both modes (`func` and `shift`), from a clean checkout, and the project's own checks passed
after it. The retry grants, each retry bank's slot flags and the counts ahead of the heads are nets
that every reader takes and no repair touches, the outline is frozen, three rooms at half density are kept for
the change, the gap between the macro rows over each column is kept to 30% in global placement, and a repair
stage runs on the routed database. The block is one level, so the sign-off command's timing is its flat timing.
The one pending row, `cell_count`, stands because the locked limits plan 96,000 cells where the requirements
plan about 48,000; the largest accepted `AS_ENTRIES` gives 43,329 in the sign-off's count, so the
specification corrects the planned size rather than padding the design.

**RTL freeze.** The RTL is frozen. Commits 497b7f1, ed14346 to 3905ea2 and 32655a0 changed it after the freeze,
with run 14, finding 8 of the protocol model results and DR-36, and DR-34, DR-35 and DR-38 as the reasons. An
RTL change needs a reason from a report, a review or a failing test, named in its commit.

**Retry pacing revision (the ECO).** The revision's RTL and testbench are patches in [eco/](eco/README.rst),
and `make eco-signoff` builds it on the routed base: a netlist patch found by simulation and proved cone by cone
(`make eco-cones`), placed and repaired with every base cell locked, its new registers put on the clock leaf
nearest their logic, its changed nets routed with every clock wire of the base kept (`make eco-clock-wires`),
and signed off with its own configuration and a frozen comparison with the base's final layout. In release 1.2
the revision is **signed off**: SIGNOFF PASS with the release bars, 30 checks passed, with 147 cells added
against the bound of 150 and no base cell moved against 300, every clock wire of the base kept, its cone proof
and the equivalence proof of its routed netlist with the revised RTL passed, and all of its own checks passed.
Its starting utilization counts the base's synthesized cells with the cells that the patch and its repair add
and remove (56.83%), because that is the netlist that is placed.

Open:

- A slice that keeps an offered request on `slc_inj_*` until it is taken, as valid/ready allows, can stop the
  loop of beats and tracker releases when both rings are full of requests for its tile and every store is full
  (DR-37). While `F` is 0 the block frees a slot for the slice's flits only by storing a request for this tile,
  and its stores are finite, so no change within the present ports mends it; a fix needs a response injection
  channel of its own or a bound on the requests that the slice offers while it owes beats, which is the
  customer's decision. `+test=keep_offer` fails on the RTL and stays a listed miss (`make bench-misses`), out
  of the sign-off's run list.
- The ten directed cases added after release 1.2 (`park_bank_choice`, `park_exchange_own`,
  `park_exchange_own_ccw`, `park_exchange_older`, `reset_mark_edge`, `reset_reserve_both`,
  `reset_foreign_empty`, `reserve_stage`, `park_wait_stage`, `park_on_leave`) ran in the sign-off's function and
  gate-level checks on both revisions and in run 22's whole sign-off, not in a release. Some of their checks were not seen to fail on a
  faulty RTL, and one case found by reading is not tested (*Kratie-NI design review*, DR-36 and the points
  after the table). Bits 351:128 of an exchanged flit are not specified and not tested.
- A request for this tile that comes in the cycle in which a held request leaves in a free slot is parked
  although that slot no longer needs it. The parked request is stored and placed like any other, and arrivals
  wait under the park drain rule until it leaves the park register.
- A fresh synthesis of the revised RTL (44,635 cells) would read 57.32% at the start in the frozen outline, more
  than one point from 56%. The revision is placed as a patch on the base and is judged as placed (56.83%); a
  revision built as a new layout from its RTL would need the outline checked again.
- The least hold slack is +5.9 ps in the base and +6.0 ps in the revision, on one scan path at SS, although the
  routed repair aims at 10 ps.
- The revision adds 147 cells in the sign-off's count against the bound of 150 (the patch 134, its repair 15),
  and the room for the patch stands 12 um from this base's grant drivers.
- When `rst_n` falls within the set-up time of a `clk` edge, each `clk` register takes its reset or its next
  value at that edge, and all are reset at the next. A flit on the ring outputs and an AXI4-Lite read of a `clk`
  register in the cycle after can show the mix ([doc/interface.rst](doc/interface.rst), Resets at the ports);
  `check-reset-paths` lists the 605 `clk` flops and six clock-gate enables that the asserted `rst_n` reaches,
  and judges only the `aclk` domain.
- The protocol models bound the injection waits on rings of three stops; the bounds for the 64-stop ring
  (about 991 cycles for a request and 735 for a response beat) are argued from the traces, not checked, and the
  design's figures with refused requests circulating were not derived.
- Nothing in the block keeps pending stamps within half the stamp range, which the chip must ensure. Outside
  it three stamps can rank in a circle, and the base then grants nothing at one free slot and one request more
  than the free slots at two, while request queue heads in a circle make the request port deliver words of
  zeros until a reset. The specification states these outcomes, the reference model follows them and
  `+test=age_circle` checks them; removing them needs an RTL change. The order among anti-starvation entries in
  a circle is neither specified nor tested.
- No counterexample variant of the pipeline model shows what a paced head's kept slot changes.
- A request that loses a tie for the record (an equal stamp deflected in the same cycle) can miss the entry
  held for the recorded request and then the write port when that request enters. The message model counts
  these lost ties apart from misses and bounds them at 2, so `messages_park` runs at 8 requests with 3 stamp
  values (finding 14 of the protocol model results). That bound belongs to the model's one-slot rings: on the
  design's rings a request can lose the record to every request with its stamp that is deflected ahead of it,
  and neither the specification nor a model bounds that number.
- The patch finder's choice among nets of one value follows Python's set order, so it runs with a fixed hash
  seed. A rule that prefers the smallest name was not adopted.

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
| `make bench-misses` | the directed case of the review's open fault, which fails on the RTL and is kept out of the sign-off's run list |
| `make model` | the three protocol models and the deliberately wrong variants (outside CI, about 19 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-repair`, `final` | the flow stage by stage, each redone only when its inputs' content changes |
| `make handoff` | the views of the final layout for the top level in `build/handoff/`: GDS, the netlist without and with supply pins, DEF, abstract LEF, the constraints of modes `func` and `shift`, and a Liberty model and SPEF at the slow, typical and fast corners, each corner in a session of its own, then read back by `make check-handoff`, which fails on a missing or unreadable view |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command whole and the project's own checks, for both revisions; `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record`, in a run of its own, renews `runs/signoff.csv` |
| `make check-scan`, `check-xprop`, `check-slvt`, `check-utilization`, `check-skew`, `check-reset-paths` | the project's own checks |
| `make layout-image` | the picture above |
| `make eco-src`, `eco-bench` | the retry pacing revision's sources (the base with `eco/*.patch` applied) in `build/eco/src`, and its testbench runs |
| `make eco-patch`, `eco-cones`, `eco-layout`, `eco-clock-wires`, `eco-handoff`, `eco-signoff` | the revision's netlist patch, its formal check, its layout, the comparison of its clock wiring with the base's, its hand-off views in `build/handoff-eco/`, and its sign-off with the project's checks; `make signoff` runs `eco-signoff` after the base |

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
