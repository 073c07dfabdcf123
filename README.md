# Kratie-NI

Kratie-NI is the age-ordered ring network interface of one L2 home slice. It sits between the tile's stops on
two counter-rotating rings and the slice pipeline, sinks the 352-bit flits addressed to its tile, passes the
others on, injects the slice's own flits, and hands requests and response beats to the slice oldest first.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 two-port register-file macros, and is signed off
as the level `kratie_ni`.

![layout](doc/layout.png)

The picture is the base stepping's final routed and filled layout (power grid left out) built from commit
f067b8d by `make layout-image`: the 16 register files stand in two rows of facing column pairs, with the slice
ports along the north edge and the ring ports on the west and east edges.

## Targets and results

Figures come from run 13 ([runs/13-m6-reserve.rst](runs/13-m6-reserve.rst)): the RTL, testbench, constraints
and scripts of commit f067b8d, built by `make signoff`, with the sign-off command run whole. A figure that rests
on the register files' typical-only timing views is an estimate.

| target | required | measured | by |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV and 33 ps uncertainty | slack >= 0 at 1.111 ns | +55.7 ps in both modes' sign-off slack check (flow after routing +60.0 ps) | `signoff` slack |
| hold at FF with 8 ps uncertainty | slack >= 0 | +4.0 ps (flow +4.8 ps) | `signoff` slack |
| paths between `clk` and `aclk`, 20 ps of pin skew added | slack >= 0 with 53 ps setup and 28 ps hold uncertainty | setup +206.4 ps, hold +29.2 ps (flow report) | flow, `signoff` slack |
| throughput to the slice | 1000 beats per 1000 cycles | 1000 from both rings, 1000 from the clockwise ring alone | `+test=workload` |
| pass latency, request latency | 3 cycles, at most 4 cycles | 3, 3 | testbench cycle model |
| size | about 48,000 cells (corrected to 38,000 in the specification, see Status) | 42,119 synthesized cells, 13,006 flops, `AS_ENTRIES` 48 | synthesis |
| outline, starting utilization | near 3:2, 56% | 174.85 x 116.64 um core (1.50:1), 56.00% | `check-utilization` |
| SLVT share | at most 28% | 6.16% of 62,485 cells | `check-slvt` |
| signal layers | M1 to M7, M8 and M9 for power | as set; no overflow at the end of global routing; router violations 0 | flow settings, `signoff` routing |
| DRC, no class of error beyond a stock block's | none | none (44 of 216 windows) | `signoff` drc |
| static IR drop per rail | at most 3% | 1.24% (VSS; VDD 1.14%) at the workload's power, 129.4 mW | `signoff` ir, power |
| port registers to clock mean | within 30 ps | 16.7 ps at SS, 14.0 ps at FF, of 4,147 registers | `check-skew` |
| DR-7 reserve on cycle-1 endpoints of the retry grant | 150 ps at SS | 158.8 ps or more on all 52 endpoint groups after routing | flow DR-7 report |
| scan | 12 chains | 11 `clk` chains of 1,175 to 1,176 flops and one `aclk` chain of 69, 128 bits shifted through each | `check-scan` |
| no unknown control output after reset | none | none, on the RTL and the netlist | `check-xprop` |
| RTL coverage | 90% lines and branches | 100%, 99.6% | `signoff` coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | `signoff` mutants |

## Status

The base stepping is **signed off**: run 13 ([runs/13-m6-reserve.rst](runs/13-m6-reserve.rst)) gave SIGNOFF
PASS on commit f067b8d, with 28 checks passed in both modes (`func` and `shift`) and the project's own checks
passing after it. Global routing now ends with no overflow. The block is one level, so the sign-off command's
timing is its flat timing. Later commits add the retry pacing revision's scripts in `eco/`, its configuration
`signoff/kratie_ni_eco.toml` and documents, none of which the base's sign-off reads. The base's one pending
row, `cell_count`, stands because the locked limits plan 96,000 cells where the requirements plan about 48,000;
the largest accepted `AS_ENTRIES` gives 42,119, so the specification corrects the planned size rather than
padding the design.

**RTL freeze.** The RTL of commit 97f3227 is frozen. From here on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. Coverage is part of continuous integration.

**Retry pacing revision (the ECO).** The revision's RTL and testbench are patches in [eco/](eco/README.rst),
and `make eco-signoff` builds it on the routed base: a netlist patch found by simulation and proved cone by cone
(`make eco-cones`: all 1,182 endpoints that the grants or the new flops reach), placed with the base locked,
routed again and signed off with its own configuration and a frozen comparison with the base's final layout.
Run 14 ([runs/14-retry-pacing-eco.rst](runs/14-retry-pacing-eco.rst)) is its record. Its whole sign-off on commit 4795960 gave **SIGNOFF OPEN**: 28 checks passed, among them equiv and
rtl against the revised RTL, frozen (ports, pins, outline, clock tree and placement, with the patch's removed
and moved cells listed), slack (setup +51.0 ps, hold +2.3 ps), drc, lvs, ir and the audit checks, and only the
goals on added and moved cells are open. The equivalence tool proves the routed netlist equal to the revised
RTL (`make eco-equiv`), and the project's own checks pass on it: scan through 12 chains of 13,010 flops,
four-state reset, SLVT 6.64%, utilization, and port registers within 18.1 ps at SS and 15.5 ps at FF. The
revision is therefore not signed off.

Open:

- The ECO adds 2,179 cells against the 150 that the specification allows, and moves 1,977 against 300 (rows
  `kratie_ni_eco:goals:cells_added` and `cells_moved` in `signoff/pending`). The base's synthesis built the
  logic of about 70 registers from the retry grants' own terms, so each needs its own copy of revised logic, and
  the copies, placed up to 14 um from where they were wanted, needed timing repair. Without a second repair on
  the new global routes set-up missed by 10.5 ps; that repair added about 1,300 buffers and resized 20 base
  cells, and 1,977 base cells moved in the placement that followed, which locked them. Why they moved was not
  found.
- Whether a second build of the revision from a clean checkout gives the same cells was not checked. The
  frozen comparison's exceptions (`signoff/kratie_ni_eco.frozen.toml`) list the removed and moved cells by name,
  and `make eco-signoff` fails when the build no longer gives that list (`eco/frozen_except.py --check`).
- Hold slack at FF is +4.0 ps at the base's sign-off, on a scan shift path. No hold repair runs after detailed
  routing.
- A reset of one tile alone clears the slot marks on both rings; the integration notes make the chip reset
  tile 0 with it and hold the reset for a full circuit. The block does not restore a lost mark by itself.
- A request that is parked to make room can sit in a slot that another stop reserved, which the held request
  then may not use, so that park frees nothing. The held request parks again after each drain, and the ring
  model shows this repeating without end (finding 8 of the protocol model results). Parking only from a slot
  with bit 15 clear passes the ring model, but the frozen RTL does not have it.
- The protocol models bound the injection waits on rings of three stops; the bounds for the 64-stop ring
  (about 991 cycles for a request and 735 for a response beat) are argued from the traces, not checked. Refused
  requests for the tile that circulate raise the model's bounds for a response beat from 14 to 21 cycles and
  for any injection from 10 to 13, and the design's figures for that case were not derived.
- The park drain rule and the injection port's skid register were added after the first review and have had
  no separate review.
- Nothing in the block keeps pending stamps within half the stamp range, which the chip must ensure. Outside
  it three stamps can rank in a circle, and the base then grants nothing at one free slot and one request more
  than the free slots at two, while request queue heads in a circle make the request port deliver words of
  zeros until a reset. The revision at a threshold of 2 or more grants the anti-starvation entry first instead.
  The specification states these outcomes, the reference model follows them and `+test=age_circle` checks
  them; removing them needs an RTL change. The order among anti-starvation entries in a circle is neither
  specified nor tested.
- The revision's four-state reset check passes on its RTL and synthesized netlist, but no retry head waits in
  it, so it does not exercise the `clk` copy of `T`, which has no reset.
- No counterexample variant of the pipeline model shows what a paced head's kept slot changes.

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
| `make model` | the three protocol models and their deliberately wrong variants (outside CI, about 20 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each redone only when its inputs' content changes |
| `make handoff` | the views of the final layout for the top level in `build/handoff/`: GDS, the netlist without and with supply pins, DEF, abstract LEF, the constraints of modes `func` and `shift`, and a Liberty model and SPEF at the slow, typical and fast corners, each corner in a session of its own, then read back by `make check-handoff`, which fails on a missing or unreadable view |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command whole and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
