# Kratie-NI

Kratie-NI is the age-ordered ring network interface of one L2 home slice. It sits between the tile's stops on
two counter-rotating rings and the slice pipeline, sinks the 352-bit flits addressed to its tile, passes the
others on, injects the slice's own flits, and hands requests and response beats to the slice oldest first.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 two-port register-file macros, and is signed off
as the level `kratie_ni`. A retry pacing revision, `kratie_ni_eco`, changes the admission rule for retry
heads by a netlist patch on the base's routed layout.

![layout](doc/layout.png)

The picture is the base stepping's final routed and filled layout (power grid left out), from run 18 on commit
6971967, drawn by `make layout-image`: the 16 register files stand in two rows of facing column pairs, with
the slice ports along the north edge and the ring ports on the west and east edges.

## Releases and the current state

Release 1.1 is tag `v1.1` (commit 64c5292). Both revisions were built from a clean checkout of that commit with
an empty build folder and signed off whole with the release bars, and their hand-off views were built and read
back (run 19, [runs/19-release.rst](runs/19-release.rst)). Its RTL has two fixes since release 1.0 (tag `v1.0`,
commit 250e60a, run 17): a request is parked only from a slot with bit 15 clear (finding 8 of the protocol
model results), and the slot bits survive a reset of one tile (DR-36). Its layouts equal those of run 18 byte
for byte, which renewed `runs/signoff.csv`.

| revision | sign-off, run 19 (release bars) | own checks |
|---|---|---|
| base stepping, `kratie_ni` | SIGNOFF PASS, 28 checks; the lock check, not applicable in that run, passed in a run of its own | scan, xprop, SLVT, utilization and skew pass |
| retry pacing revision, `kratie_ni_eco` | SIGNOFF PASS, 30 checks, with 146 cells added and 0 moved | scan, xprop, SLVT, utilization and skew pass; the cone proof and the equivalence proof of the routed netlist with the revised RTL pass |

The commits after 64c5292 change no RTL and no layout input. They add a park rule for DR-34 and DR-35 to the
message model (not in the RTL), three bench cases of the DR-36 reset windows, which also join the sign-off's
run list, and a check of the third-density keep-outs in the floorplan check. With the new cases, the sign-off
command's lock, design and bench checks pass on both revisions (`signoff run --only lock,design,bench` with
each configuration), and so do `make bench` and `make eco-bench`; no whole sign-off has run them yet.

## Targets and results

Every figure comes from run 19 (commit 64c5292), whose layouts and figures equal run 18's, unless named
otherwise. A figure that rests on the register files' typical-only timing views is an estimate.

| target | required | base stepping | retry pacing revision | by |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, release bars (lock in a run of its own) | SIGNOFF PASS, 30 checks, release bars | `signoff` |
| core clock, setup at SS 0.63 V 100 C with 5% OCV and 33 ps uncertainty | slack >= 0 at 1.111 ns | +51.1 ps (flow after routing +39.7 ps) | +50.5 ps (flow +42.7 ps) | `signoff` slack |
| hold at FF with 8 ps uncertainty | slack >= 0 | +11.0 ps (flow +11.1 ps) | +1.3 ps (flow +3.9 ps) | `signoff` slack |
| paths between `clk` and `aclk`, 20 ps of pin skew added | slack >= 0 with 53 ps setup and 28 ps hold uncertainty | setup +197.5 ps, hold +45.6 ps (flow report) | setup +113.4 ps, hold +3.9 ps (flow report) | flow, `signoff` slack |
| throughput to the slice | 1000 beats per 1000 cycles | 1000 from both rings, 1000 from the clockwise ring alone | 1000, 1000 | `+test=workload` |
| pass latency, request latency | 3 cycles, at most 4 cycles | 3, 3 | the same RTL outside admission | testbench cycle model |
| size | about 48,000 cells (see Status) | 41,830 synthesized cells in the sign-off's count, 13,042 registers, `AS_ENTRIES` 48 | 131 cells added by the patch, 20 by its repair and slew buffers | synthesis, `signoff` goals |
| revision's bounds | at most 150 cells added, 300 moved | | 146 cells added, 0 moved, 0 resized, 23 dead cells removed | `signoff` goals |
| outline | die at most 20,724 um2, near 3:2, 56% at the start | 176.04 x 117.72 um die (20,723 um2), core 174.96 x 116.64 um, 55.94% at the start | the base's | `signoff` goals, `check-utilization` |
| SLVT share | at most 28% | 6.38% of 61,255 cells | 6.45% of 61,378 cells | `check-slvt` |
| signal layers | M1 to M7, M8 and M9 for power | as set; global route ends with one gcell edge one track over the adjusted capacity, with free tracks (run 17: none), router violations 0 | every net routed again with the placement unchanged, after the changed nets alone left 92 violations; router violations 0 | flow, `signoff` routing |
| DRC, no class of error beyond a stock block's | none | none | none | `signoff` drc |
| static IR drop per rail | at most 3% | 1.24% on VSS, 1.14% on VDD, at the workload's power of 129.47 mW | 1.24% on VSS, 1.14% on VDD, at 129.52 mW | `signoff` ir, power |
| clock slew | at most 60 ps at TT | 33.5 ps | 33.7 ps | `signoff` clocks |
| port registers to clock mean | within 30 ps | 20.5 ps at SS, 14.2 ps at FF, of 4,147 registers | 28.6 ps at SS, 20.3 ps at FF, of 4,151 registers | `check-skew` |
| DR-7 reserve on cycle-1 endpoints of the retry grants | 150 ps at SS | 152.4 ps or more on all 1,170 endpoints in 52 groups | not a target of the revision | flow DR-7 report |
| scan | 12 chains | 11 `clk` chains of 1,179 flops and one `aclk` chain of 69, 13,038 flops | the same chains with 8 flops more: 13,046 flops, `clk` chains within 2 flops, each shifted through | `check-scan` |
| no unknown control output after reset | none | none, on the RTL and the netlist, with a retry head waiting | none, on the revised RTL and its netlist, with a retry head waiting | `check-xprop` |
| RTL coverage | 90% lines and branches | 100%, 99.7% | 100%, 99.7% | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 100% and 100% in control | 100% and 100% in control | `signoff` mutants |

## Status

**Base stepping.** The base stepping of release 1.1 (commit 64c5292) is **signed off**: in run 19, from a clean
checkout with the release bars, it gave SIGNOFF PASS, 28 checks passed in both modes (`func` and `shift`), the
lock check passed in a run of its own, and the project's own checks passed after it. The retry
grants, each retry bank's slot flags and the counts ahead of the heads are nets that every reader takes and no
repair touches, the outline is frozen, three rooms at half density are kept for the change, the gap between
the macro rows over each column is kept to 30% in global placement, and a repair stage runs on the routed
database. The block is one level, so the sign-off command's timing is its flat timing. The one pending row,
`cell_count`, stands because the locked limits plan 96,000 cells where the requirements plan about 48,000;
the largest accepted `AS_ENTRIES` gives 41,830 in the sign-off's count, so the specification corrects the
planned size rather than padding the design.

**RTL freeze.** The RTL is frozen. Commit 497b7f1 changed it after the freeze with run 14 as the reason, and
commits ed14346 to 3905ea2 with finding 8 of the protocol model results and DR-36 as the reasons. An RTL
change needs a reason from a report, a review or a failing test, named in its commit.

**Retry pacing revision (the ECO).** The revision's RTL and testbench are patches in [eco/](eco/README.rst),
and `make eco-signoff` builds it on the routed base: a netlist patch found by simulation and proved cone by cone
(`make eco-cones`), placed and repaired with every base cell locked, its new registers put on the clock leaf
nearest their logic, routed, and signed off with its own configuration and a frozen comparison with the base's
final layout. The revision of release 1.1 is **signed off**: in run 19, from a clean checkout with the release
bars, it gave SIGNOFF PASS, 30 checks passed, with 146 cells added against the bound of 150 and no base cell
moved against 300. Its own checks, the cone proof and the equivalence proof of its routed netlist with the
revised RTL passed after it. The clean build gave the same patch and layout as run 18's build, byte for byte.

Open:

- The review of the slot marks, reservations, holding registers, skid register, park drain rule and
  request-first rule ([doc/design_review.rst](doc/design_review.rst), DR-33 to DR-37) found four faults in the
  RTL. DR-36 is fixed. Three stay open:
  - Parked requests can take every freed entry, so the recorded oldest request can be deflected without bound,
    and the park drain rule can starve the retry banks while parking continues (DR-34, DR-35). The directed
    tests `+test=park_takes_held` and `+test=park_starves_retry` show both on the RTL, and the message model's
    variants `dr34_park_takes_held` and `dr35_park_starves_retry` show both in the model. A four-part park rule
    passes the message model at every size tried (finding 13 of the protocol model results), where the two
    fixes tried first deadlock it. It needs request-word paths from each park register to the other ring's
    retry bank and stop, and it changes the retry heads' grant terms that the revision patches, so it needs a
    new base and revision. The RTL keeps the specified rules.
  - A slice that keeps offering a request while a response beat waits deadlocks the injection port, so the
    slice must withdraw an offered request (DR-37). This needs the customer's decision between a separate
    response channel and stating the rule in the interface.
  - The three failing cases stay in the bench as listed misses (`make bench-misses`), out of the sign-off's run
    list.
- Three details of the DR-36 windows are not tested: the first edge after `rst_n` rises, when a stop already
  sends bit 15 clear but still clears bit 47 in tile 0's window; the owner of a marked slot that the window
  clears when both holding registers ask; and whether a held flit may take an empty slot whose foreign bit 15
  the window clears. The windows' main cases are tested by three cases added after release 1.1, whose
  sign-off did not run them.
- The revision's hold slack at FF is +1.3 ps, on the path from the `aclk` register of `T` to its `clk` copy.
  The full route after the patch took the margin that the placement-stage hold repair left, and no routed
  hold repair runs in the revision, since each delay cell counts against the bound of 150 added cells.
- The base's global route ends with one gcell edge one track over the adjusted capacity, with free tracks,
  where run 17 had none. The room for the patch stands where run 15's grant drivers stood, 12 um south of this
  base's, and the patch did not use it.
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
- The message model lets a ring park again in the cycle in which its park register drains, where the
  specification counts the register as full in that cycle. At 8 requests with 3 stamp values its starvation
  invariant fails on two requests with equal stamps, under the specified rules and the proposed park rule
  alike, so the message model's runs stay at 7 requests.
- The patch finder's choice among nets of one value follows Python's set order, so it runs with a fixed hash
  seed. A rule that prefers the smallest name was not adopted.
- Release 1.0's revision sign-off did not run the bench's `pacing` test, because the sign-off takes the run
  list of `design.json`, which no patch of the revision changed then. `eco/tb.patch` now changes it, and run
  18 runs `pacing`.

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
| `make bench-misses` | the directed cases of the review's open faults, which fail on the RTL and are kept out of the sign-off's run list |
| `make model` | the three protocol models, the proposed park rule and the deliberately wrong variants (outside CI, about 27 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-repair`, `final` | the flow stage by stage, each redone only when its inputs' content changes |
| `make handoff` | the views of the final layout for the top level in `build/handoff/`: GDS, the netlist without and with supply pins, DEF, abstract LEF, the constraints of modes `func` and `shift`, and a Liberty model and SPEF at the slow, typical and fast corners, each corner in a session of its own, then read back by `make check-handoff`, which fails on a missing or unreadable view |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command whole and the project's own checks, for both revisions; `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record`, in a run of its own, renews `runs/signoff.csv` |
| `make check-scan`, `check-xprop`, `check-slvt`, `check-utilization`, `check-skew` | the project's own checks |
| `make layout-image` | the picture above |
| `make eco-src`, `eco-bench` | the retry pacing revision's sources (the base with `eco/*.patch` applied) in `build/eco/src`, and its testbench runs |
| `make eco-patch`, `eco-cones`, `eco-layout`, `eco-handoff`, `eco-signoff` | the revision's netlist patch, its formal check, its layout, its hand-off views in `build/handoff-eco/`, and its sign-off with the project's checks; `make signoff` runs `eco-signoff` after the base |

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
