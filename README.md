# Kratie-NI

Kratie-NI is the age-ordered ring network interface of one L2 home slice. It sits between the tile's stops on
two counter-rotating rings and the slice pipeline, sinks the 352-bit flits addressed to its tile, passes the
others on, injects the slice's own flits, and hands requests and response beats to the slice oldest first.
It is built flat in ASAP7 for a 900 MHz core clock, with 16 two-port register-file macros, and is signed off
as the level `kratie_ni`.

![placement](doc/layout.png)

The picture is the final routed and filled layout (power grid left out) built from the scripts of commit
aaa9d6b by `make layout-image`: the 16 register files stand in two rows of facing column pairs, with the
slice ports along the north edge and the ring ports on the west and east edges.

## Targets and results

Figures come from the layout built from commit aaa9d6b (flow run 7 of [runs/README.rst](runs/README.rst))
and the testbench and sign-off runs on commit 271e0fc's RTL, which is unchanged since. A figure that rests
on the register files' typical-only timing views is an estimate.

| target | required | measured | by |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV and 33 ps uncertainty | slack >= 0 at 1.111 ns | +33.2 ps (extracted, flow report); sign-off slack check passed every mode and corner on run 6 | flow, `signoff --only slack` |
| hold at FF with 8 ps uncertainty | slack >= 0 | +8.5 ps (flow report); passed in sign-off on run 6 | flow, `signoff --only slack` |
| throughput to the slice | 1000 beats per 1000 cycles | 1000 from both rings, 1000 from the clockwise ring alone | `+test=workload` |
| pass latency, request latency | 3 cycles, at most 4 cycles | 3, 3 | testbench cycle model |
| size | about 48,000 cells (corrected to 38,000) | 37,553 synthesized cells, 11,600 flops, `AS_ENTRIES` 48 | synthesis |
| outline, starting utilization | near 3:2, 56% | 168.80 x 112.59 um core (1.50:1), 56.00% | `check-utilization` |
| SLVT share | at most 28% | 3.45% of 56,375 cells | `check-slvt` |
| signal layers | M1 to M7, M8 and M9 for power | as set; router violations 0 | flow settings, router |
| DRC, no class of error beyond a stock block's | none | none on run 8 (41 of 204 windows); run 7 had 771 `V6.S.1-2-3` and 72 `M7.W.2` markers in the grid's via stacks | `signoff --only drc,routing` on run 8 |
| static IR drop per rail | at most 3% | 1.30% VDD, 1.44% VSS at the workload's power (typical corner) | `ir` step of the unfinished whole run 7 |
| port registers to clock mean | within 30 ps | 32.2 ps at FF, 33 of 3,099 registers beyond 30 ps | `check-skew` (fails) |
| scan | 12 chains | 11 clk chains of 1,047 to 1,048 flops, one aclk chain of 69 | `check-scan` |
| no unknown control output after reset | none | none, on the RTL and the synthesized netlist | `check-xprop` |
| RTL coverage | 90% lines and branches | 100%, 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants` |
| DR-7 reserve on cycle-1 endpoints | 150 ps at SS | +82 to +118 ps on the admission flags and order registers at placement | flow DR-7 report (open) |

## Status

The block is **not signed off**. A whole sign-off run on the run 8 layout
([runs/09-whole-signoff-grid.rst](runs/09-whole-signoff-grid.rst)) passed every check but `record`, which
failed only because no figures had been recorded yet; that run wrote `runs/signoff.csv`, and no whole run has
been made against it since. Its figures: setup +52.6 ps at SS, hold +6.8 ps at FF, port skew 15.7 ps, IR drop
1.25%, power 128.9 mW. Open items, also listed in `signoff/pending`:

- A whole run that compares with `runs/signoff.csv` and ends in SIGNOFF PASS.
- `check-skew` fails: 80 port registers of the clockwise injection holding register, behind its clock gate,
  sit up to 38.4 ps from the mean clock arrival at FF against the specification's 30 ps.
- DR-7 asks for 150 ps of setup slack on every cycle-1 endpoint that the retry grant reaches; 11 register
  groups are below it after routing (worst +41.5 ps on `u_admit.spare_ge`).
- Global route ends with 39 to 88 single-track overflows, all with free tracks, which the router closes.
- The planned size is corrected from 48,000 to 38,000 cells, while the locked sign-off limits plan 96,000.
- The park drain rule and the injection port's skid register were added after the design review and have had
  no separate review.
- The retry-pacing ECO is not started.

The block is signed off flat, so the sign-off command's timing is its flat timing.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, the flow through global placement (failing
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence proof of that netlist against the RTL, the early sign-off on the placed DEF, and
the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL, with its verdict and figures |
| `make model` | the two protocol models and their deliberately wrong variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each redone only when its inputs' content changes |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command whole and the project's own checks |
| `make check-scan`, `check-xprop`, `check-slvt`, `check-utilization`, `check-skew` | the project's own checks |

`build/` holds every result and is never committed. Make it a link to a folder under `/var/cache` by hand.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, Yosys, KLayout and Rumur (for `make model`, Debian package `rumur`). The synthesis, layout,
simulation and equivalence tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst), which is the only place that names them.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking and power grid
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [formal/RESULTS.rst](formal/RESULTS.rst): the protocol models
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run that decided something
