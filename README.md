# Feodosia-RQT

Feodosia-RQT is the HEVC intra residual-quadtree search engine of one encoder core. For each 16x16 luma CU it
takes up to three candidate intra modes, evaluates every transform tree of depth 0 to 2 (16x16, 8x8 and 4x4
TUs) for each, and returns the cheapest tree and mode with its quantized levels and its reconstruction,
bit-exact to HEVC Main 8-bit decoding. It is one flat block, `rqt`, implemented on ASAP7 with ten SRAM macros.
The main branch builds the 1.20 GHz grade, `clk` at 833 ps at SS, 0.63 V, 100 C; release 1.1 is the 1.06 GHz
grade (943 ps) of the same RTL but for the gating of the drain's valids in reset (design review R31).

![Routed layout of route_833_5, the layout of the 833 ps grade (`make picture-routed` in closure run signoff_full_11 at commit babd91b)](doc/images/rqt_routed.jpg)

## Release 1.2, the 833 ps grade: closed, release run open

The 833 ps grade is built by commit babd91b and later. Its RTL gates the drain's result, level and
reconstruction valids with the synchronized core reset (design review R31), and its layout is run
[route_833_5](runs/route_833_5.rst): the layout of route_833_3, built from the RTL with release 1.1's drain,
with that change made by a functional ECO on the routed database. Its closure run, signoff_full_11 (`make
signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record` in a clean clone of commit babd91b with an empty
build folder, 58 minutes, [runs/signoff_full_11.rst](runs/signoff_full_11.rst)), ended:

    SIGNOFF PASS rqt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed: timing at 833 ps in both modes at every corner (slack 36 of 36, setup +22.4 ps at SS,
hold +8.4 ps at FF), the bench 15 of 15 and its gate-level runs on both netlists 22 of 22, coverage 99.61% of
lines and 98.74% of branches, mutants 30 of 30 and 18 of 20, the three sign-off faults, the rtl check 7 of 7,
and every other layout, deck and project check.

The change. The locked stream sink and source now require quiet data ports from the third `clk` edge after
`rst_n` falls, the first edge at which the two-flop synchronizer asserts the core reset, where they required
it from the fourth. The drain's valids came from its offer register and queue counts, which that reset clears
only at the next edge, so run `test=core_reset` failed: a ready sink took a level and a reconstruction word at
edge 3 of each core reset. The valids are now gated by the synchronized reset (interface specification,
section 5.1). The bench adds a check of all five handshake signals, unknown values failing, in every run, which
shows the power-up case in the four-state simulator, and a result waiting at the second core reset of
`test=core_reset`; `tests/faults/valid_in_reset.patch`, the old valids, is a sign-off fault of that run (run
[core_reset_1](runs/core_reset_1.rst)).

Why an ECO. A layout synthesized anew from the changed RTL (run [route_833_4](runs/route_833_4.rst)) met
timing (+10.4 ps setup, +7.6 ps hold) and passed every other check, but the sign-off command's rtl check left
its written reading of the RTL from the placed netlist on and failed, while the synthesized netlist passed it
(run [signoff_full_9](runs/signoff_full_9.rst)). The layout of route_833_3 had passed it, so the flow now
synthesizes the ECO base (the RTL with `flow/eco_base/out_drain.sv`, release 1.1's drain), rebuilds route_833_3
from it, and its ECO stage turns the inverter behind each valid into a NOR2 with the synchronized reset
(specification, section 7.8). The same change in the base netlist gives the synthesized netlist that sign-off
compares. An earlier closure run of the ECO, [signoff_full_10](runs/signoff_full_10.rst) at commit 7a32638,
ended SIGNOFF PASS with the same figures, but the project's equivalence job of the routed netlist was
inconclusive there; it is now proved with the ECO's gates turned back, against the base's RTL.

Still open: the release commit and the release run (`--release`) of the grade.

The layout's history: signoff_full_6 on route_833_2 failed the rtl check after the router's setup repair had
rebuilt logic, which the flow no longer does (route_833_3); signoff_full_7 and signoff_full_8 signed off
route_833_3 with the old bench and with the fixed hold check of design review R30 (run
[bench_hold_3](runs/bench_hold_3.rst)).

The datapath RTL is release 1.1's: run [study_833_1](runs/study_833_1.rst) found every failing path at 833 ps,
1,259 endpoints behind the clock tree in every datapath unit, 383 of them in the leaf loop, closable by
threshold voltage and sizing. Synthesis still maps for 943 ps, since an 833 ps mapping grew the netlist 3.7%
past the floorplan's utilization window, and the layout's repairs may swap cells to SLVT (specification,
section 7.7). The placed worst slack at 833 ps is +31.4 ps, above the +20 ps at which the RTL of this grade is
frozen (run ci_babd91b, on the placement of the ECO base, which route_833_5 keeps).

The table compares release 1.1 (closure run signoff_full_5 and release run signoff_release_2, layout
route_full_8, which gave the same figures) with the 833 ps grade (signoff_full_11, layout route_833_5). Power
is the standard cells' at the typical corner on the same bench activity, from `make power-report`; utilization
is that of the floorplan check. A CU is 256 samples.

| Figure | Release 1.1 | 833 ps grade |
|---|---|---|
| Period of `clk` | 943 ps (1.06 GHz) | 833 ps (1.20 GHz) |
| Setup, func SS / FF | +17.7 / +308.3 ps | +22.4 / +223.2 ps |
| Setup, shift SS / FF | +228.3 / +570.4 ps | +173.0 / +472.1 ps |
| Hold, func and shift SS / FF | +26.9 / +8.6 ps | +14.9 / +8.4 ps |
| Registers | 25,394 | 25,394 |
| Placed cells | 141,738 | 141,378 |
| Standard-cell area | 21,968.1 um2 | 21,924.8 um2 |
| Utilization, start / placed | 53.3% / 59.2% | 53.0% / 59.1% |
| RVT / LVT / SLVT of the logic cells | 66.8% / 33.2% / 0% | 58.2% / 24.7% / 17.2% |
| Hold buffers | 1,675 | 2,284 |
| Routed wire | 871.4 mm | 853.9 mm |
| Power, full load | 25.79 mW | 30.17 mW |
| Power, partial load | 10.76 mW (41.7%) | 12.84 mW (42.6%) |
| Power, idle | 2.00 mW (7.7%) | 2.73 mW (9.0%) |
| Static IR drop, VDD / VSS | 0.95% / 1.12% | 1.43% / 1.22% |
| CU interval, three candidates (`test=workload`) | 865 cycles (314 Msamples/s) | 865 cycles (355 Msamples/s) |

## Release 1.1

Release 1.1 is commit 675ec19, the 943 ps grade, signed off by signoff_release_2 (SIGNOFF PASS under the
release bars, 29 checks; [runs/signoff_release_2.rst](runs/signoff_release_2.rst)) on the layout of route_full_8,
whose scan chains follow the clock tree and whose hold margins come from the flow-against-sign-off comparison.
It was signed off from its commit in a clean clone with an empty build folder and the lock of its time beside
it, by `git checkout 675ec19` and `make signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`. Its
record file is that of commit 675ec19, so the record check compares against release 1.1's own figures.

Releases 1.0 and 1.1 keep the bench with which they were signed off: their commits hold it, and they hold the
same bench files. The lock that a rebuild is now checked against differs from that of their release runs: it
no longer holds `tb/rqt_tb.sv`, and its stream sink and source require quiet data ports from the third `clk`
edge of a core reset, where the releases' copies require them from the fourth. Against today's lock a rebuild
of either commit therefore fails the lock check, and its RTL would fail run `test=core_reset` under the new
sinks (design review R31). Their release runs stand as recorded; a rebuild that repeats them needs the lock of
their time beside the clone.

## Release 1.0

Release 1.0 is commit 15a1c46, signed off by signoff_release_1 (SIGNOFF PASS under the release bars, 29
checks; [runs/signoff_release_1.rst](runs/signoff_release_1.rst)). It was signed off from its commit in a
clean clone with an empty build folder and the lock of its time beside it, by `git checkout 15a1c46` and `make
signoff THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--release`. Its record file is that of commit 15a1c46, so
the record check compares against release 1.0's own figures. Against today's lock a rebuild fails, as for
release 1.1 (section above).

## Status

Release 1.1 (943 ps) is signed off at its release commit. The 833 ps grade on the main branch passes its
closure run, signoff_full_11, and awaits its release commit and release run (section above). The RTL was
frozen at commit 7b047e7. Four changes followed, each for a named reason (specification, section 10.4): the
ring node's output register (design review R24, commit 3b65785), operand isolation of three multiplier inputs
(the operand check, commit 23f1868), the recoding of the neighbour store's gathers and the predictor's tables
so that the sign-off rtl check can read the RTL (commit cc445f7, proved equal to the frozen files by `make
equiv-rtl`), and, in the 833 ps grade, the gating of the drain's valids by the core reset (design review R31,
commit 65ed71e), which the layout carries as a functional ECO. The outline is fixed: die 266.112 x 168.480 um,
core 261.792 x 164.160 um.

Closed:

- Specification, interface, integration notes and design review (R1 to R31, and the concurrent-request
  cases of section 5), each case with its test or run; the 833 ps study (run study_833_1) with the endpoints
  by kind, unit and register pair.
- Reference model, RTL and the self-checking testbench (11 runs). At 833 ps every run passes in Verilator,
  in the four-state simulator and on the synthesized and final netlists (signoff_full_11), with the fixed
  check of the result behind a CU held by every sink (design review R30, run bench_hold_3) and quiet data
  ports from the first edge of a core reset, power-up included (design review R31, run core_reset_1); `make
  hold-seeds` tables that hold at seeds 1 to 31 at 833 and 943 ps, and two deliberate faults fail it.
- Layout from synthesis to a merged GDS at 833 ps: SLVT swaps in the repairs, scan in 16 chains stitched
  along the clock tree, hold margins from the flow-against-sign-off comparison, global routing with no
  overflowed edge, detailed routing with no violation, a functional and timing ECO stage on the extracted
  routed database, fill, extraction and the hand-off views with a power report.
- Sign-off at 833 ps of timing (both modes, all corners, port budgets and skew, exceptions), electrical
  rules, placement, grid, IR drop, power, routing, DRC, LVS, crossings, structure, equiv, the rtl check of
  the final netlist against the RTL, the bench, its gate-level runs, coverage, mutants and faults
  (signoff_full_11).
- The project's own checks: scan shift through all 16 chains, control outputs known after reset, gating and
  SLVT shares, floorplan, power at three loads and its report, the hold buffer table by class and the hold
  slack comparison of the stages, multiplier operands still in unused units, the crossing's unit benches,
  and a faulty copy for each check that the check fails.

Open and weaknesses:

- At 833 ps: the release commit and the release run (`--release`).
- The grade's layout is a functional ECO on the layout of release 1.1's RTL. A layout synthesized anew from
  the RTL as it stands met timing but failed the sign-off command's rtl check, which left its written reading
  of the RTL from the placed netlist on; which change of the placed netlist leads it there was not found
  (run signoff_full_9).
- The project's equivalence job proves the routed netlist with the ECO's three gates turned back into
  inverters against the ECO base's RTL; against the RTL as it stands it ends inconclusive, so the gates
  are proved by the sign-off command's rtl and equiv checks alone (run route_833_5). CI places the ECO
  base, which carries no ECO.
- A Verilator run from an all-ones start stops at time 0 on an RTL assertion of the sequencer, which only
  the synchronized reset disables; the power-up case is shown in the four-state simulator and by the
  gate-level runs from all ones (run core_reset_1).
- Every hold of every sink in the bench's runs begins on a CU boundary, so no bench run reaches the branch
  of the fixed check for a hold that begins after the held CU's result was taken. A probe outside the bench,
  `tests/probes/off_boundary_hold.patch`, reaches it at seeds 1 to 31 and both periods in the four-state
  simulator only (run bench_hold_3).
- The interface specification bounds no delay of the result behind a held CU from the release itself,
  which follows the sinks' stalls; the bench bounds its offer from the point of section 2.6 by the drain's
  latency (specification, section 3.7).
- Size: 141,378 placed cells against the planned 52,000 (specification, section 9). The locked `cells`
  figure of 104,000 is the planned size of the size check, which lets synthesis hold 1.5 times it
  (130,368 synthesized).
- The rtl check proved the next states of 23,440 of 25,721 registers at 833 ps (23,457 of 25,789 in
  release 1.1); the other 2,281 compare points rest on 64 random runs of 20,000 cycles.
- Two control mutants survive, neither proved equivalent (specification, section 10.3).
- A RATE write while a CU is costed gives a tree that neither table alone picks, and CTRL and lambda are
  sampled at a CU's start, which no port shows (interface specification, section 6; design review,
  section 5). STATUS bit 0 cleared in the cycle that sets it is not tested.
- The memories have typical-only views, so their paths, power and drop are estimates; one set of RC rules
  serves every corner; IR drop is judged at the typical corner only; shift mode is not searched for
  crossings.
- The scan order is 24% longer in flop-to-flop wire than release 1.0's; an order that joins leaves across a
  chain's two halves was not tried. On route_833_3, whose placement and chains route_833_5 keeps, every
  step of the order meets the 10 ps limit (worst 10.0 ps); on route_833_2 two steps had reached a leaf 19.5
  and 20.9 ps later.
- The 833 ps layout holds 2,284 hold buffers against release 1.1's 1,675 (route_833_3, run
  [hold_buffers_2](runs/hold_buffers_2.rst); route_833_5 holds as many, signoff_full_11). Most of the rise comes in the global-route stage, before
  functional D pins of short flop-to-flop paths in the leaf delay line and the transforms, which sit near the
  stage's hold margin, and before scan inputs launched by the 2,369 flops that the setup repairs made SLVT.
  What tips the D paths under the margin was not traced.
- The VDD drop rose from 1.04% (route_833_2) to 1.43% (route_833_3 and route_833_5), against 3%. The worst
  point is a hot spot of 2 um on one row around a clock leaf buffer (BUFx12f) at (218.6, 48.9) um: 13 pins
  there read under 0.692 V, and none did in release 1.1 (drop files of signoff_full_7 and signoff_full_5).
  The grid there is the same as release 1.1's (every VDD wire and via in a window of 27 x 10 um around the
  spot), so the spot comes from the current drawn by the cells placed there; those currents were not read.
- The SLVT gain of the study is an estimate from cell delays alone; wire delay, which SLVT does not shorten,
  is left out.

## Targets and measured results

The table gives each target of the specification at the 833 ps grade with the figure measured and the run
that gave it. Every figure is of the closure run signoff_full_11 at commit babd91b, whose layout is
route_833_5, or of the project checks that `make signoff` ran in it; its final DEF and every figure of the
sign-off command equal those of signoff_full_10 at commit 7a32638. Release 1.1's figures are in its table above
and in [runs/signoff_full_5.rst](runs/signoff_full_5.rst). CI from a clean clone with an empty home folder
passed at commit babd91b in 778 s (run ci_babd91b), with coverage and mutants passing and placed worst slack
+31.4 ps at 833 ps with four threads, on the placement of the ECO base; the commits after babd91b change the
documents, the run records and the picture only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 833 ps, 28 ps uncertainty | +22.4 ps in func, +173.0 ps in shift; period figure 0.833 | signoff_full_11 |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.4 ps in both modes, at FF | signoff_full_11 |
| Port budgets | 377 ps in, 425 ps out, ring 5,000 ps | met; sdc 23 of 23, constrained 19 of 19 | signoff_full_11 |
| Port registers' clock arrival | within 5% or 30 ps of the mean | port skew 11.1 ps, clock skew 31.9 ps; clocks 16 of 16 | signoff_full_11 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | electrical 13 of 13 | signoff_full_11 |
| CU interval, three candidates | 1,024 cycles at most | 865 cycles (355 Msamples/s) | signoff_full_11, `test=workload` |
| Partial-load pace | the workload's CU rate | 867 cycles | signoff_full_11, `test=partial` |
| Cells | about 52,000 placed | 130,368 synthesized, 141,378 placed and routed | signoff_full_11 |
| Outline | about 1.6:1 from 53% | core 261.792 x 164.160 um, 1.595:1; 53.0% at the start, 59.1% placed, 60.4% routed | signoff_full_11, floorplan check |
| Pin order and sides | interface specification | 218 pins south and 103 west in order; floorplan check passes | signoff_full_11 |
| Scan | 16 chains, shift through each | all 16 shift with their length and inversion | signoff_full_11, `make scan-shift` |
| Control outputs after reset | none unknown | all six known from the end of reset | signoff_full_11, `make xstate-check` |
| Flops behind clock gates | 92% at least | 99.50% | signoff_full_11, gating check |
| SLVT cells | 35% at most | 17.17% (RVT 58.2%, LVT 24.7%) | signoff_full_11, `make vt-share` |
| Signal layers | M1 to M7; M8 and M9 for power | 854 mm on M2 to M7, 0 router violations; global route without overflow | signoff_full_11 |
| DRC, LVS | no error beyond a stock block's | 0 beyond the stock rules; LVS 7 of 7 | signoff_full_11 |
| Static IR drop | 3% per rail, memories at 1.5 and 3 mW | 1.43% on VDD, 1.22% on VSS | signoff_full_11 |
| Standard-cell power | idle 15% and partial 45% of full load at most | 30.17 mW full, 12.84 mW partial (42.6%), 2.73 mW idle (9.0%) | signoff_full_11, `make power-report` |
| Testbench | every run passes | 11 of 11 in Verilator and on both netlists (bench 15 of 15, gatesim 22 of 22); 11 of 11 in the four-state simulator at 833 and 943 ps | signoff_full_11; four-state: core_reset_1 |
| Coverage | 90% of lines and branches | 99.61% of lines, 98.74% of branches | signoff_full_11 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | signoff_full_11 |
| Final netlist against the RTL | rtl check | 7 of 7; 23,440 of 25,721 registers proved, 2,281 compare points on random runs; `make equiv-routed` EQUIVALENT with the ECO's gates turned back, against the ECO base's RTL | signoff_full_11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | signoff_full_11 |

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
| `make synth` | Synthesis of the ECO base (the RTL with release 1.1's drain) and the functional ECO of its netlist |
| `make place`, `make report` | Layout through detailed placement, and its timing and area at the slow corner |
| `make route`, `make eco`, `make gds`, `make extract` | Clock tree and routing, the functional and timing ECO on the routed database, the merged GDS, and one SPEF a corner |
| `make views`, `make views-check` | Hand-off views (LEF, Liberty a corner, netlists, SPEF, SDC) and their consistency |
| `make clock-report` | Clock latency and skew at the port registers and memories |
| `make equiv`, `make equiv-routed` | Equivalence of the placed netlist with the ECO base's RTL, and of the routed netlist, with the ECO's gates turned back, with the same |
| `make scan-shift`, `make xstate-check` | Scan shift through every chain; control outputs known after reset from all-unknown |
| `make power-loads`, `make power-report`, `make vt-share` | Standard-cell power at full, partial and idle load, and its report; SLVT share |
| `make setup-paths` | Setup endpoints of a stage (`PATHS_STAGE`) under a bound, tabled by kind, unit and register pair with depth, delay, flavour mix, leaf-loop mark and an SLVT estimate |
| `make hold-seeds` | The stalls run at the seeds that hold every sink (1 to 31, `HOLD_SEEDS`) at 833 and 943 ps (`HOLD_PERIODS`), in the four-state simulator, with a table of each hold: release, CU boundary, point of the interface specification, section 2.6, offer of the result behind the held CU and its margin; `HOLD_PATCHES` runs it on patched copies of the sources, for a probe or a fault |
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
