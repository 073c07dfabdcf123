# Kratie-NI

Kratie-NI is the age-ordered ring network interface of one L2 home slice. It sits between the tile's stops on
two counter-rotating rings and the slice pipeline, sinks the 352-bit flits addressed to its tile, passes the
others on, injects the slice's own flits, and hands requests and response beats to the slice oldest first.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 two-port register-file macros, and is signed off
as the level `kratie_ni`. A retry pacing revision, `kratie_ni_eco`, changes the admission rule for retry
heads by a netlist patch on the base's routed layout.

![layout](doc/layout.png)

The picture is the base stepping's final routed and filled layout (power grid left out), from run 17 on commit
d18bf39, drawn by `make layout-image`: the 16 register files stand in two rows of facing column pairs, with
the slice ports along the north edge and the ring ports on the west and east edges.

## Release 1.0

Release 1.0 is tag `v1.0`. Both revisions were built and signed off from a clean checkout of commit d18bf39
with an empty build folder, by `make signoff SIGNOFF_FLAGS=--release`, which ran the sign-off command whole
with the release bars on `kratie_ni` and then on `kratie_ni_eco`, each followed by the project's own checks
(run 17, [runs/17-release.rst](runs/17-release.rst)). The tagged commit adds to d18bf39 only the records and
documents of that run. `runs/signoff.csv` was renewed ahead of it from the same layouts, since the command
takes no `--record` in a release run.

The commits after `v1.0` add tests and documents only: the directed cases of DR-34 and DR-35 as listed misses,
a message-model variant, the directed test `age_low_bits` in the sign-off's run list, and the revision's bench
patch kept applying. They change no RTL, constraint or layout script, but they change the testbench and run
list that the sign-off's bench, coverage and mutants checks use, and no whole sign-off has run on them; the
figures below are those of `v1.0`. With `age_low_bits`, `signoff run --only mutants` catches 30 of 30 and 20 of
20 control mutants on each revision, mutant 109 included.

| revision | sign-off | own checks |
|---|---|---|
| base stepping, `kratie_ni` | SIGNOFF PASS, 29 checks, release bars | scan, xprop, SLVT, utilization and skew pass |
| retry pacing revision, `kratie_ni_eco` | SIGNOFF PASS, 30 checks, release bars | scan, xprop, SLVT, utilization and skew pass; equivalence with the revised RTL proved |

## Targets and results

Every figure comes from run 17 unless named otherwise. A figure that rests on the register files'
typical-only timing views is an estimate.

| target | required | base stepping | retry pacing revision | by |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | SIGNOFF PASS, 30 checks, release bars | `signoff` |
| core clock, setup at SS 0.63 V 100 C with 5% OCV and 33 ps uncertainty | slack >= 0 at 1.111 ns | +71.2 ps (flow after routing +59.8 ps) | +66.5 ps (flow +46.7 ps) | `signoff` slack |
| hold at FF with 8 ps uncertainty | slack >= 0 | +10.9 ps (flow +11.0 ps) | +10.9 ps (flow +11.0 ps) | `signoff` slack |
| paths between `clk` and `aclk`, 20 ps of pin skew added | slack >= 0 with 53 ps setup and 28 ps hold uncertainty | setup +272.8 ps, hold +37.7 ps (flow report) | setup +153.9 ps, hold +33.2 ps (flow report) | flow, `signoff` slack |
| throughput to the slice | 1000 beats per 1000 cycles | 1000 from both rings, 1000 from the clockwise ring alone | 1000, 1000 | `+test=workload` |
| pass latency, request latency | 3 cycles, at most 4 cycles | 3, 3 | the same RTL outside admission | testbench cycle model |
| size | about 48,000 cells (see Status) | 41,876 synthesized cells, 13,006 flops, `AS_ENTRIES` 48 | 125 cells added by the patch, 15 by its repair and slew buffers | synthesis, `signoff` goals |
| revision's bounds | at most 150 cells added, 300 moved | | 140 cells added, 0 moved, 0 resized, 22 dead cells removed | `signoff` goals |
| outline | die at most 20,724 um2, near 3:2, 56% at the start | 176.04 x 117.72 um die (20,723 um2), core 174.96 x 116.64 um, 55.85% | the base's | `signoff` goals, `check-utilization` |
| SLVT share | at most 28% | 6.04% of 63,433 cells | 6.06% of 63,551 cells | `check-slvt` |
| signal layers | M1 to M7, M8 and M9 for power | as set; global route ends with no overflow, router violations 0 | only the 279 changed nets routed again, no overflow, router violations 0 | flow, `signoff` routing |
| DRC, no class of error beyond a stock block's | none | none | none | `signoff` drc |
| static IR drop per rail | at most 3% | 1.24% on VSS, 1.14% on VDD, at the workload's power of 129.43 mW | 1.24% on VSS, 1.14% on VDD, at 129.45 mW | `signoff` ir, power |
| clock slew | at most 60 ps at TT | 28.6 ps | 28.6 ps | `signoff` clocks |
| port registers to clock mean | within 30 ps | 12.4 ps at SS, 8.2 ps at FF, of 4,147 registers | 12.4 ps at SS, 9.0 ps at FF, of 4,151 registers | `check-skew` |
| DR-7 reserve on cycle-1 endpoints of the retry grants | 150 ps at SS | 180.3 ps or more on all 1,170 endpoints in 52 groups | not a target of the revision | flow DR-7 report |
| scan | 12 chains | 11 `clk` chains of 1,175 to 1,176 flops and one `aclk` chain of 69 | the same chains with 8 flops more: 13,010 flops, `clk` chains within 4 flops | `check-scan` |
| no unknown control output after reset | none | none, on the RTL and the netlist, with a retry head waiting | none, on the revised RTL and its netlist, with a retry head waiting | `check-xprop` |
| RTL coverage | 90% lines and branches | 100%, 99.6% | 100%, 99.7% | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | 30 of 30, 19 of 20 in control (one survivor open) | `signoff` mutants |

## Status

**Base stepping.** The base stepping is **signed off**: in run 17 it gave SIGNOFF PASS with the release bars, 29 checks passed in both modes (`func` and `shift`), and the project's own checks passed after it. The retry grants, each retry bank's slot flags and the counts ahead of the heads
are nets that every reader takes and no repair touches, the outline is frozen, three rooms at half density are
kept for the change, the gap between the macro rows over each column is kept to 30% in global placement, and a
repair stage runs on the routed database. The block is one level, so the sign-off command's timing is its flat
timing. The one pending row, `cell_count`, stands because the locked limits plan 96,000 cells where the
requirements plan about 48,000; the largest accepted `AS_ENTRIES` gives 41,876, so the specification corrects
the planned size rather than padding the design.

**RTL freeze.** The RTL is frozen. Commit 497b7f1 changed it after the freeze, with run 14 as the reason: it
keeps the retry grant nets and adds no logic. An RTL change needs a reason from a report, a review or a failing
test, named in its commit.

**Retry pacing revision (the ECO).** The revision's RTL and testbench are patches in [eco/](eco/README.rst),
and `make eco-signoff` builds it on the routed base: a netlist patch found by simulation and proved cone by cone
(`make eco-cones`: all 1,182 endpoints that the grants or the new flops reach), placed and repaired with every
base cell locked, its new registers put on the clock leaf nearest their logic, its changed nets routed again,
and signed off with its own configuration and a frozen comparison with the base's final layout. The revision is **signed off**: in run 17 it gave SIGNOFF PASS with the release bars, 30 checks passed, with 140 cells added against the bound of 150 and no base cell moved against 300. The project's own checks and the equivalence proof passed after it.

Open:

- The review of the slot marks, reservations, holding registers, skid register, park drain rule and
  request-first rule ([doc/design_review.rst](doc/design_review.rst), DR-33 to DR-37) found four faults in the
  frozen RTL, none of them fixed:
  - A reset of one tile alone can lose the marked slot, leave a slot reserved for good or, at tile 0, make a
    second mark (DR-36). A fix is drafted and passes the bench but is not applied; the integration notes make
    the chip reset tile 0 with any other tile and hold the reset for a full circuit.
  - A slice that keeps offering a request while a response beat waits deadlocks the injection port, so the
    slice must withdraw an offered request (DR-37); this needs the customer's decision between a separate
    response channel and stating the rule in the interface.
  - Parked requests can take every freed entry, so the recorded oldest request can be deflected without bound,
    and the park drain rule can starve the retry banks while parking continues (DR-34, DR-35). Since release
    1.0 the directed tests `+test=park_takes_held` and `+test=park_starves_retry` show both on the RTL, and the
    message model's variant `dr34_park_takes_held` shows the first.
  - The seven failing cases stay in the bench as listed misses (`make bench-misses`), out of the sign-off's run
    list.
- A request parked into a slot that another stop reserved frees nothing, and the ring model shows the held
  request waiting without end (finding 8 of the protocol model results). Parking only from a slot with bit 15
  clear passes the model, with exact bounds, but the frozen RTL does not have it.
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
- In `v1.0` the revision's mutants check passes with 19 of 20 control mutants caught. The survivor, 109, breaks
  the age compare of a parked request against the third entry still in the admission unit's write register,
  for two stamps that agree in bits 14:4 ([runs/17-release.rst](runs/17-release.rst)). The test
  `age_low_bits`, added after `v1.0`, kills it.
- The revision's sign-off does not run the bench's `pacing` test: `eco/tb.patch` adds it to the bench's own
  run list, but the sign-off takes the run list of `design.json`, which no patch of the revision changes. The
  revision's bench, coverage and mutants figures in `v1.0` therefore leave `pacing` out; `make eco-bench` runs
  it and passes.
- The patch finder's choice among nets of one value follows Python's set order, so it runs with a fixed hash
  seed; a rule that prefers the smallest name gives a patch that differs in 20 lines of run 16's and was not
  signed off.
- The floorplan check (`make check-floorplan`) counts the three rooms but does not check the 30% gaps over the
  columns.
- `runs/signoff.csv` was renewed ahead of the release run, by partial runs of the sign-off command on the same
  layouts, because the command takes no `--record` in a release run; its rows of the constrained and exceptions
  audits stay from the earlier record.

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
| `make model` | the three protocol models and their deliberately wrong variants (outside CI, about 20 minutes) |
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
