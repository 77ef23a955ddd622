# Feodosia-RQT

Feodosia-RQT is the HEVC intra residual-quadtree search engine of one encoder core. For each 16x16 luma CU it
takes up to three candidate intra modes, evaluates every transform tree of depth 0 to 2 (16x16, 8x8 and 4x4
TUs) for each, and returns the cheapest tree and mode with its quantized levels and its reconstruction,
bit-exact to HEVC Main 8-bit decoding. It is one flat block, `rqt`, implemented on ASAP7 for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros.

![Routed layout, run route_full_5 at commit d7b76de](doc/images/rqt_routed.jpg)

## Status

The design is not signed off. The whole sign-off run on the routed layout ends SIGNOFF OPEN: 27 checks pass,
and the one open item is the sign-off command's comparison of the final netlist with the RTL, whose reading of
the RTL runs out of the machine's memory (a `tool:` row in [signoff/pending](signoff/pending)). The project's
equivalence proof of the routed netlist against the RTL stands in for it and gives EQUIVALENT. The RTL is
frozen at commit 7b047e7, and the outline is fixed (core 261.792 x 164.160 um).

The figures come from run route_full_5 (flow at commit d7b76de, RTL of commit 7b047e7), the whole sign-off
run signoff_full_1 on it (configuration of commit 51670f1), and the project's own checks on the same layout.
The runs are recorded in [runs/](runs/), and the sign-off figures in [runs/signoff.csv](runs/signoff.csv).
`make signoff` at commit 9a16c99 (run signoff_full_2) ran every step and gave the same verdict and figures.
The design is one flat level, so the flat timing of the sign-off command is the design's own timing.

Closed:

- Specification, interface, and design review of the plan, of the specification's changes and of a second
  reading of the plan (R1 to R23), each with its test or run. R24 and R25, found while the crossings were
  listed, are open (below).
- Reference model, full RTL at four lanes, and the self-checking testbench (11 runs), which passes in
  Verilator, in the four-state simulator from an all-unknown start, and on the synthesized and final netlists
  from random starts. Coverage 99.6% of lines and 98.9% of branches; mutants 30 of 30 and 18 of 20 caught.
- Layout from synthesis to a merged GDS: scan in 16 chains, a clock tree with its trunk from the west pin,
  routing on M2 to M7 with no router violation, fill, extraction and the hand-off views (LEF, Liberty for
  each corner, netlists, SPEF, SDC).
- Sign-off in both modes at all three corners: slack, clocks, electrical, constraints, crossings,
  equivalence with the synthesized netlist, placement, grid, routing, DRC, LVS, power and IR drop.
- The project's own checks: scan shift through all 16 chains, control outputs known after reset from an
  all-unknown start, gating share, SLVT share, utilization, outline and pins, the three power figures, the
  crossing's unit benches, and a faulty copy for each check that the check fails.

Open:

- The sign-off command's rtl check (above).
- The cell count: 152,871 cells after routing, 12,849 of them hold buffers, against the planned 52,000. The
  specification corrects the planned size (section 9). Sign-off reads the locked `cells` figure of 104,000 as
  the planned size, of which the synthesized netlist may hold 1.5 times (131,158 in signoff_full_1).
- Thin margins: hold +4.8 ps in shift and +6.2 ps in func at the fast corner, IR drop 2.858% against 3%
  with ideal feeds on every M9 strap, partial-load power 42.4% against 45%. Global routing ends with 13 gcell
  edges over the adjusted capacity before the detailed router clears them.
- The ring node loads `ring_out_data` from the response FIFO's head word in every empty ring slot, also when
  that word is being written on `clk`, so the register can sample a changing word while `ring_out_valid` is
  0. No reader takes it then, but the load is not qualified (R24). The configuration registers' clock gates
  take their enables from the request word in the same cycle rather than from a register a cycle ahead (R25).
- The memories have typical-only timing views, so their paths, power and drop are estimates; one set of RC
  rules serves every corner; IR drop is judged at the typical corner only.

## Targets and measured results

The table gives each target of the specification with the figure measured and the run that gave it, with the
commit of the run. The layout of every run here is route_full_5; signoff_full_2 repeated every figure of
signoff_full_1 exactly. CI from a clean clone passed at commit 87e7627 in 1,206 s.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +17.6 ps in func, +256.0 ps in shift | signoff_full_1 (51670f1) |
| Hold at SS, TT and FF | 8 ps uncertainty | +6.2 ps in func and +4.8 ps in shift, both at FF | signoff_full_1 (51670f1) |
| Port budgets | 377 ps in, 425 ps out, ring 5,000 ps | met; sdc 23 of 23, constrained 19 of 19 | signoff_full_1 (51670f1) |
| Port registers' clock arrival | within 5% or 30 ps of the mean | port skew 16.6 ps, clock skew 32.9 ps; clocks 16 of 16 | signoff_full_1 (51670f1) |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical 13 of 13 | signoff_full_1 (51670f1) |
| CU interval, three candidates | 1,024 cycles at most | 865 cycles | signoff_full_1 (51670f1), `test=workload` |
| Partial-load pace | the workload's CU rate | 867 cycles | signoff_full_1 (51670f1), `test=partial` |
| Cells | about 52,000 placed | 131,158 synthesized, 138,655 placed, 152,871 after routing | signoff_full_1 (51670f1); route_full_5 (d7b76de) |
| Outline | about 1.6:1 from 53% | core 261.792 x 164.160 um, 1.595:1; 53.3% at the start, 59.3% placed | route_full_5 (d7b76de), floorplan check in signoff_full_2 (9a16c99) |
| Pin order and sides | interface specification | 218 pins south and 103 west in order; floorplan check passes | route_full_5 (d7b76de), signoff_full_2 (9a16c99) |
| Scan | 16 chains, shift through each | 15 of 1,679 or 1,680 `clk` flops and 1 of 204 `ring_clk` flops; all 16 shift with their length | route_full_5 (d7b76de), `make scan-shift` in signoff_full_2 (9a16c99) |
| Control outputs after reset | none unknown | all six known from the end of reset | route_full_5 (d7b76de), `make xstate-check` in signoff_full_2 (9a16c99) |
| Flops behind clock gates | 92% at least | 99.50% | route_full_5 (d7b76de), gating check in signoff_full_2 (9a16c99) |
| SLVT cells | 35% at most | 0% (RVT 65.1%, LVT 34.9%) | route_full_5 (d7b76de), `make vt-share` in signoff_full_2 (9a16c99) |
| Signal layers | M1 to M7; M8 and M9 for power | 860 mm on M2 to M7, 0 router violations | signoff_full_1 (51670f1) |
| DRC, LVS | no error beyond a stock block's | 0 beyond the stock rules; LVS 7 of 7 | signoff_full_1 (51670f1) |
| Static IR drop | 3% per rail, memories at 1.5 and 3 mW | 2.858% on VDD, 2.759% on VSS | signoff_full_1 (51670f1) |
| Standard-cell power | idle 15% and partial 45% of full load at most | 26.27 mW full, 11.13 mW partial (42.4%), 2.44 mW idle (9.3%) | route_full_5 (d7b76de), `make power-loads` in signoff_full_2 (9a16c99) |
| Coverage | 90% of lines and branches | 99.60% and 98.94% | signoff_full_1 (51670f1) |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | signoff_full_1 (51670f1) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, rtl open (`tool:`) | signoff_full_1 (51670f1) |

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
| `make route`, `make gds`, `make extract` | Clock tree, routing, the merged GDS, and one SPEF a corner |
| `make views`, `make views-check` | Hand-off views (LEF, Liberty a corner, netlists, SPEF, SDC) and their consistency |
| `make clock-report` | Clock latency and skew at the port registers and memories |
| `make equiv-routed` | Equivalence of the routed netlist with the RTL |
| `make scan-shift`, `make xstate-check` | Scan shift through every chain; control outputs known after reset from all-unknown |
| `make power-loads`, `make vt-share` | Standard-cell power at full, partial and idle load; SLVT share |
| `make check-faults`, `make scan-shift-faults`, `make xstate-faults` | Faulty copies that each of the project's checks must fail |
| `make unit-ring`, `make unit-ring-jitter` | Unit benches of the ring crossing, with equal and with unequal synchronizer delays |
| `make bench-4state` | Every bench run in the four-state simulator |
| `python3 model/selftest.py` | Self-test of the reference model and freshness of the test vectors |
| `python3 tests/cases/gen_cases.py` | Regenerates the bench's vectors from the reference model |

CI runs `.ci/run`, which installs the Debian packages it needs and calls `make ci`.
