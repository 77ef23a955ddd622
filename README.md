# Feodosia-RQT

Feodosia-RQT is the HEVC intra residual-quadtree search engine of one encoder core. For each 16x16 luma CU it
takes up to three candidate intra modes, evaluates every transform tree of depth 0 to 2 (16x16, 8x8 and 4x4
TUs) for each, and returns the cheapest tree and mode with its quantized levels and its reconstruction,
bit-exact to HEVC Main 8-bit decoding. It is one flat block, `rqt`, implemented on ASAP7 for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros.

![Routed layout of route_full_8, the layout of release 1.1 (commit 675ec19)](doc/images/rqt_routed.jpg)

## Release 1.1

Release 1.1 is commit 675ec19. `make signoff` with the sign-off command's release bars
(`SIGNOFF_FLAGS=--release`, eight layout threads and ten sign-off threads) ran in a clean clone of that commit
with an empty build folder, and the sign-off command ended:

    SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That run, signoff_release_2 (132 minutes, record in [runs/signoff_release_2.rst](runs/signoff_release_2.rst)),
rebuilt the layout from the sources; its final DEF is identical to that of layout run route_full_8, and its
record check compared every recorded figure with [runs/signoff.csv](runs/signoff.csv), written by the closure
run signoff_full_5 at commit c8d3c8b ([runs/signoff_full_5.rst](runs/signoff_full_5.rst), SIGNOFF PASS with 28
checks). Every project check of both runs passed, and [signoff/pending](signoff/pending) is empty.

Release 1.1 recovers the area and power that release 1.0 spent on hold buffers, at the same RTL, outline,
testbench and targets. Two changes of the layout flow after placement made it:

- Once the clock tree is built, the scan chains are stitched again along it: each chain takes whole leaves of
  the tree, nearest flop first, and steps only to a leaf whose clock arrives at most 10 ps later at the fast
  corner, so no lock-up latch is needed (specification, section 6.4; `flow/scan_order.tcl`). The 16 chains
  keep their lengths (15 of 1,679 or 1,680 flops on `clk`, 204 on `ring_clk`) and their ends at the west scan
  pins.
- Hold repair at the clock tree and global-route stages aims at 10 and 11 ps past the fast corner's check, in
  place of the stock 15 ps, and pads only the endpoints under the margin. Each margin covers the hold slack
  that 99% of the endpoints lose up to the extracted wires, plus what the sign-off command reads worse than
  the flow (runs [hold_margins_1](runs/hold_margins_1.rst) and eco_stage_1).

The table compares the two releases. Release 1.0's figures are those of its release run signoff_release_1 and
of run [hold_buffers_1](runs/hold_buffers_1.rst) on its database; release 1.1's are those of signoff_full_5,
whose layout the release run rebuilt identically, and of `make hold-buffers` and `make power-report` in that
run. Power is the standard cells' at the typical corner on the same bench activity.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers before scan inputs | 10,610 | 415 (-96%) |
| Hold buffers before functional D pins | 1,255 | 384 |
| Hold buffers before memory inputs | 722 | 507 |
| Hold buffers before other logic | 516 | 369 |
| Hold buffers, all | 13,103 | 1,675 (-87%) |
| Placed cells | 153,275 | 141,738 |
| Standard-cell area | 22,818.2 um2 | 21,968.1 um2 |
| Scan wire, flop to flop (estimate) | 62.3 mm | 77.1 mm |
| Routed wire | 845.2 mm | 871.4 mm |
| Power, full load | 25.88 mW | 25.79 mW |
| Power, partial load | 10.78 mW (41.6%) | 10.76 mW (41.7%) |
| Power, idle | 1.99 mW (7.7%) | 2.00 mW (7.7%) |
| Hold buffers' share of full-load power | 1.41% | 0.30% |
| Setup, func SS / FF | +15.9 / +295.8 ps | +17.7 / +308.3 ps |
| Setup, shift SS / FF | +226.1 / +570.8 ps | +228.3 / +570.4 ps |
| Hold, func and shift SS | +29.8 ps | +26.9 ps |
| Hold, func and shift FF | +10.1 ps | +8.6 ps |
| Static IR drop, VDD / VSS | 0.95% / 1.12% | 0.95% / 1.12% |

Every target of this release was met: hold buffers on scan paths down 96% (80% asked), and the hold buffer
count, placed cells, cell area and full-load power all below release 1.0's. The full-load power fell by only
0.09 mW although the hold buffers' share fell by 0.29 mW, because the longer scan order adds wire to the
flops' outputs. The worst hold path at FF, +8.6 ps, ends at a memory's write data pin, on typical-only memory
views (an estimate). The layout run that decided the changes is [route_full_8](runs/route_full_8.rst), which
also gives the tree-stage attempts that were compared first.

The hand-off views are built by `make views` into `build/flow/views` from the signed-off database (GDS, LEF,
Liberty for the slow, typical and fast corners, the sign-off and LVS netlists, SPEF for each corner, the SDC
of each mode and the power report at three loads), with a manifest that names the commit and the run folder,
and `make views-check` checks them; both ran in the closure and release runs. The scan order changed, so
test patterns must be generated again on the release 1.1 netlist. [doc/integration.rst](doc/integration.rst)
gives what the chip team builds from. Nothing built is committed.

## Release 1.0

Release 1.0 is commit 15a1c46, signed off by signoff_release_1 (SIGNOFF PASS under the release bars, 29
checks; [runs/signoff_release_1.rst](runs/signoff_release_1.rst)). It is rebuilt from its commit in a clean
clone with an empty build folder and the locked limits beside it, by `git checkout 15a1c46` and `make signoff
THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`. Its record file is that of commit 15a1c46, so the
record check compares against release 1.0's own figures.

## Status

The design is signed off at the release commit of release 1.1. The RTL was frozen at commit 7b047e7. Three
changes followed, each for a named reason (specification, section 10.4): the ring node's output register
(design review R24, commit 3b65785), operand isolation of three multiplier inputs (the operand check, commit
23f1868), and the recoding of the neighbour store's gathers and the predictor's tables so that the sign-off
rtl check can read the RTL (commit cc445f7, proved equal to the frozen files by `make equiv-rtl`). Release 1.1
changed no RTL. The outline is fixed: die 266.112 x 168.480 um, core 261.792 x 164.160 um.

Closed:

- Specification, interface, integration notes and design review (R1 to R25, and the concurrent-request
  cases of section 5), each case with its test or run.
- Reference model, RTL and the self-checking testbench (11 runs), which passes in Verilator, in the
  four-state simulator and on the synthesized and final netlists. Coverage 99.61% of lines and 98.74% of
  branches; mutants 30 of 30 and 18 of 20.
- Layout from synthesis to a merged GDS: scan in 16 chains stitched along the clock tree, a clock tree with
  its trunk from the west pin, hold margins set from the flow-against-sign-off comparison, global routing
  with no overflowed edge, detailed routing with no violation, a timing ECO stage on the extracted routed
  database, fill, extraction and the hand-off views with a power report.
- Sign-off in both modes at all corners, including the comparison of the final netlist with the RTL (rtl,
  7 of 7).
- The project's own checks: scan shift through all 16 chains, control outputs known after reset, gating and
  SLVT shares, floorplan, power at three loads and its report, the hold buffer table by class and the hold
  slack comparison of the stages, multiplier operands still in unused units, the crossing's unit benches,
  and a faulty copy for each check that the check fails.

Open and weaknesses:

- Size: 141,738 placed cells against the planned 52,000 (specification, section 9). The locked `cells`
  figure of 104,000 is the planned size of the size check, which lets synthesis hold 1.5 times it
  (131,892 synthesized).
- The rtl check of signoff_release_2, as of signoff_full_5, proved the next states of 23,457 of 25,789
  registers. The other compare points (2,332) rest on 64 random runs of 20,000 cycles, not on a proof. The project's equivalence job of
  the routed netlist proves the whole block (EQUIVALENT).
- Two control mutants survive, neither proved equivalent (specification, section 10.3).
- A RATE write while a CU is costed gives a tree that neither table alone picks, and CTRL and lambda are
  sampled at a CU's start, which no port shows (interface specification, section 6; design review,
  section 5). STATUS bit 0 cleared in the cycle that sets it is not tested.
- The memories have typical-only views, so their paths, power and drop are estimates; one set of RC rules
  serves every corner; IR drop is judged at the typical corner only; shift mode is not searched for
  crossings.
- The scan order of release 1.1 is 24% longer in flop-to-flop wire than release 1.0's; an order that joins
  leaves across a chain's two halves was not tried. Fast-corner hold is 1.5 ps lower than in release 1.0.
  The cause of the 415 hold buffers still before scan inputs was not found (neither step length nor arrival;
  run route_full_8). On release 1.1's own layout the tree stage lost up to 6.0 ps of hold at the 99th
  percentile, 1.1 ps over the figure its margin was set from; later stages repaired the rest.
- With an ideal driver in place of the constraints' BUFx2, input `desc_data[13]` misses hold by 1.4 ps at
  the fast corner (integration notes); with the specified driver it meets it by 13.0 ps.

## Targets and measured results

The table gives each target of the specification with the figure measured and the run that gave it. Every
figure is of the release run signoff_release_2 at commit 675ec19, whose layout is that of route_full_8, and
each equals that of the closure run signoff_full_5 at commit c8d3c8b. CI from a clean clone with an empty home folder passed at commit 5da7b71 in 1,808 s; the commits after it change records, documents, `tools/README.rst` and the layout picture only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +17.7 ps in func, +228.3 ps in shift | signoff_release_2 |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.6 ps in both modes, at FF | signoff_release_2 |
| Port budgets | 377 ps in, 425 ps out, ring 5,000 ps | met; sdc 23 of 23, constrained 19 of 19 | signoff_release_2 |
| Port registers' clock arrival | within 5% or 30 ps of the mean | port skew 15.3 ps, clock skew 27.4 ps; clocks 16 of 16 | signoff_release_2 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical 13 of 13 | signoff_release_2 |
| CU interval, three candidates | 1,024 cycles at most | 865 cycles | signoff_release_2, `test=workload` |
| Partial-load pace | the workload's CU rate | 867 cycles | signoff_release_2, `test=partial` |
| Cells | about 52,000 placed | 131,892 synthesized, 141,738 placed and routed | signoff_release_2 |
| Outline | about 1.6:1 from 53% | core 261.792 x 164.160 um, 1.595:1; 53.3% at the start, 59.2% placed, 60.5% routed | signoff_release_2, floorplan check |
| Pin order and sides | interface specification | 218 pins south and 103 west in order; floorplan check passes | signoff_release_2 |
| Scan | 16 chains, shift through each | all 16 shift with their length and inversion | signoff_release_2, `make scan-shift` |
| Control outputs after reset | none unknown | all six known from the end of reset | signoff_release_2, `make xstate-check` |
| Flops behind clock gates | 92% at least | 99.50% | signoff_release_2, gating check |
| SLVT cells | 35% at most | 0% (RVT 66.8%) | signoff_release_2, `make vt-share` |
| Signal layers | M1 to M7; M8 and M9 for power | 871 mm on M2 to M7, 0 router violations; global route without overflow | signoff_release_2 |
| DRC, LVS | no error beyond a stock block's | 0 beyond the stock rules; LVS 7 of 7 | signoff_release_2 |
| Static IR drop | 3% per rail, memories at 1.5 and 3 mW | 0.95% on VDD, 1.12% on VSS | signoff_release_2 |
| Standard-cell power | idle 15% and partial 45% of full load at most | 25.79 mW full, 10.76 mW partial (41.7%), 2.00 mW idle (7.7%) | signoff_release_2, `make power-report` |
| Coverage | 90% of lines and branches | 99.61% and 98.74% | signoff_release_2 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | signoff_release_2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | signoff_release_2 |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Function, micro-architecture, memories, clocks, floorplan, cycle budget, sizes, verification |
| [doc/interface.rst](doc/interface.rst) | Ports, stream formats, registers, ring protocol, resets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, clocks, power and scan for chip integration |
| [runs/](runs/) | Table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and steps |

## Use

The project needs the installed `signoff` command (the project's sign-off), the synthesis, layout, simulation
and equivalence tools named in [tools/](tools/README.rst), OpenROAD, KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, design and bench sign-off, coverage, the bench in the four-state simulator, the crossing's unit benches, mutants, the flow through detailed placement, equivalence of the placed netlist, the early sign-off, and the floorplan and clock-gating checks |
| `make signoff` | Everything from the sources to the GDS and the extracted wires, the project's own checks, and the whole sign-off run (`signoff run signoff/rqt.toml`) |
| `make synth` | Synthesis of the RTL |
| `make place`, `make report` | Layout through detailed placement, and its timing and area at the slow corner |
| `make route`, `make eco`, `make gds`, `make extract` | Clock tree and routing, the timing ECO on the routed database, the merged GDS, and one SPEF a corner |
| `make views`, `make views-check` | Hand-off views (LEF, Liberty a corner, netlists, SPEF, SDC) and their consistency |
| `make clock-report` | Clock latency and skew at the port registers and memories |
| `make equiv-routed` | Equivalence of the routed netlist with the RTL |
| `make scan-shift`, `make xstate-check` | Scan shift through every chain; control outputs known after reset from all-unknown |
| `make power-loads`, `make power-report`, `make vt-share` | Standard-cell power at full, partial and idle load, and its report; SLVT share |
| `make hold-buffers`, `make hold-correlation` | Hold buffers of the final layout (or `HOLD_STAGE`) by the pin they pad, with their area and power share; hold slack of the tree and global-route stages against the extracted wires |
| `make operand-toggles` | Multiplier operands that move while their unit is unused, from RTL runs of the three loads |
| `make equiv-rtl` | Equivalence of the recoded RTL files with those of the frozen RTL |
| `make check-faults`, `make scan-shift-faults`, `make xstate-faults` | Faulty copies that each of the project's checks must fail |
| `make unit-ring`, `make unit-ring-jitter`, `make unit-ring-faults` | Unit benches of the ring crossing, with equal and with unequal synchronizer delays, and faulty FIFOs that they must fail |
| `make bench-faults` | Faulty copies of the RTL that the bench's ring, FIFO and descriptor checks must fail |
| `make bench-4state` | Every bench run in the four-state simulator |
| `python3 model/selftest.py` | Self-test of the reference model and freshness of the test vectors |
| `python3 tests/cases/gen_cases.py` | Regenerates the bench's vectors from the reference model |

CI runs `.ci/run`, which installs the Debian packages it needs and calls `make ci`.
