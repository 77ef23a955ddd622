# Feodosia-RQT

Feodosia-RQT is the HEVC intra residual-quadtree search engine of one encoder core. For each 16x16 luma CU it
takes up to three candidate intra modes, evaluates every transform tree of depth 0 to 2 (16x16, 8x8 and 4x4
TUs) for each, and returns the cheapest tree and mode with its quantized levels and its reconstruction,
bit-exact to HEVC Main 8-bit decoding. It is one flat block, `rqt`, implemented on ASAP7 for 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, with ten SRAM macros.

![Routed layout, run route_full_4 at commit 8f35859](doc/images/rqt_routed.jpg)

## Status

The design is not signed off, and the whole sign-off run has not been made yet. This landing holds the
specification, the reference model, the full RTL of every unit, the self-checking testbench, the constraints
of both modes, and the layout flow from synthesis to a routed, clean database and a merged GDS, with CI
through detailed placement. The figures come from the CI run of commit b91acd4 (bench, mutants, placement,
equivalence, early sign-off) and from run route_full_4 at commit 8f35859 (routing and sign-off timing), whose
RTL is the same.

Closed:

- Specification, interface, and design review of the plan and of the specification's changes (R1 to R20).
- Reference model, bit-exact to HEVC Main 8-bit for prediction, inverse transform and reconstruction, with a
  cycle-level schedule model (769 cycles a CU) and the vector generator.
- Full RTL at four lanes: all ten memories, both paths, sequencer, cost, drain, ring node and configuration.
- Testbench: 11 runs pass in Verilator through the sign-off command and in the four-state simulator from an
  all-unknown start. Mutants: 30 of 30 and 18 of 20 caught, above the bars. The two survivors change nothing
  at the ports (specification, section 10.3).
- Layout through detailed placement in CI with setup met at the slow corner, 16 scan chains, the placed
  netlist proved equal to the RTL, the early sign-off of constraints and taps, and the floorplan and
  clock-gating checks.
- Clock tree, routing with no router violation, and a merged GDS. The sign-off checks slack and electrical
  pass on the routed layout in both modes and at all three corners, and the clocks check passed on the
  previous route.

Open:

- The whole sign-off run (gate-level simulation, coverage, equivalence and crossings on the final netlist,
  grid, power, IR drop, DRC, LVS), and the project's own scripts for the scan shift through every chain, the
  four-state check of control outputs after reset, the SLVT share and the three power figures.
- The cell count: 156,312 cells after routing, about 15,800 of them hold buffers, against the planned 52,000.
  The specification corrects the planned size (section 9). Sign-off reads the locked `cells` figure of
  104,000 as the planned size, of which the synthesized netlist may hold 1.5 times. Synthesis gives 130,423.
- RTL freeze and the fixed outline.

## Targets and measured results

The table gives each target of the specification with the figure measured so far and the run that gave it.
Layout runs are recorded in [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 943 ps, 28 ps uncertainty | +22.6 ps on the routed layout at sign-off; +34.1 ps after detailed placement | route_full_4; CI at b91acd4 |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.5 ps at FF in both modes at sign-off | route_full_4 |
| Port budgets | 377 ps in, 425 ps out, ring 5,000 ps | met at sign-off; the constraints pass the early sign-off | route_full_4; CI at b91acd4 |
| Port registers' clock arrival | within 5% or 30 ps of the mean | port skew 15.0 ps; clocks check passed, 16 of 16 | route_full_3, commit 671c190 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical check passed, 13 of 13 | route_full_4 |
| CU interval, three candidates | 1,024 cycles at most | 865 cycles | bench `test=workload`, CI at b91acd4 |
| Partial-load pace | the workload's CU rate | 867 cycles | bench `test=partial`, CI at b91acd4 |
| Cells | about 52,000 placed | 137,886 placed, 156,312 after routing | CI at b91acd4; route_full_4 |
| Outline | about 1.6:1 from 53% | core 261.8 x 164.2 um, 1.595:1, 53.0%; 59.0% after placement | CI at b91acd4, floorplan check |
| Scan | 16 chains | 15 of 1,679 or 1,680 `clk` flops, 1 of 204 `ring_clk` flops | CI at b91acd4, floorplan check |
| Flops behind clock gates | 92% at least | 99.51% | CI at b91acd4, gating check |
| SLVT cells | 35% at most | 0%; only LVT and RVT cells are used | route_full_4 |
| Signal layers | M1 to M7; M8 and M9 for power | M2 to M7, no router violation | route_full_4 |
| Static IR drop | 3% per rail | not run | - |
| Idle and partial-load power | 15% and 45% of full load | not run | - |
| Sign-off | SIGNOFF PASS | not run whole; lock, design, bench, mutants, early, slack and electrical pass, and clocks on route_full_3 | CI at b91acd4; route_full_3, route_full_4 |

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
| `make ci` | The test command: model self-test, design and bench sign-off, the bench in the four-state simulator, mutants, the flow through detailed placement, equivalence of the placed netlist, the early sign-off, and the floorplan and clock-gating checks |
| `make synth` | Synthesis of the RTL |
| `make place`, `make report` | Layout through detailed placement, and its timing and area at the slow corner |
| `make route`, `make gds` | Clock tree, routing and the merged GDS |
| `make bench-4state` | Every bench run in the four-state simulator |
| `python3 model/selftest.py` | Self-test of the reference model and freshness of the test vectors |
| `python3 tests/cases/gen_cases.py` | Regenerates the bench's vectors from the reference model |

CI runs `.ci/run`, which installs the Debian packages it needs and calls `make ci`.
