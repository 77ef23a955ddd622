run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
synth_first,b991252 (working tree),synthesis,-124,-42646,,,,6986
synth_port_edge,3cf9281 (working tree),synthesis,21,0,,,,7091
place_trial_1,b991252 or later (working tree),detailed placement,-6.2,-16.6,29.2,,,7966
place_trial_2,6182d31 (working tree),detailed placement,17.1,0.0,21.5,5,,11604
place_full_1,3e4305b,detailed placement,-60.9,-10598.0,20.4,2,,19996
place_full_2,fe40da4,detailed placement,-20.3,-72.2,21.0,3,,21429
ci_fbdb53e,fbdb53e,detailed placement,-47.7,-1242.9,18.9,4,,21338
place_full_3,b746d71,detailed placement,35.4,0.0,18.9,8,,21356
cts_memory_clocks,435d87e (working tree),clock tree,16.3,0.0,15.0,,,
route_full_1,435d87e (working tree),detailed route (timing at global route),11.4,0.0,15.0,3,8,
route_full_2,ea72f09,detailed route and sign-off timing,23.7,0.0,-94.9,2,0,22721
trunk_rule,ea72f09 (working tree),detailed route (timing at global route),10.4,0.0,15.0,1,0,
route_full_3,671c190,detailed route and sign-off timing,22.2,0.0,11.0,1,0,22825
route_full_4,8f35859,detailed route and sign-off timing,22.6,0.0,8.5,5,0,23168
ci_b91acd4,b91acd4,detailed placement,34.1,0.0,19.9,2,,21316
route_full_5,d7b76de,detailed route and sign-off timing,17.6,0.0,4.8,13,0,22813
signoff_full_1,51670f1 (layout of route_full_5),whole sign-off,17.6,0.0,4.8,,0,22813
signoff_full_2,9a16c99 (layout of route_full_5),make signoff,17.6,0.0,4.8,,0,22813
ci_87e7627,87e7627,detailed placement (CI from a clean clone; 1206 s),37.2,0.0,18.7,3,,21460
route_congestion_1,f097747,global and detailed route (frozen RTL; flow-stage figures),10.2,0.0,15.0,0,0,22875
ir_straps_1,3d8ad0e,power and IR checks only (frozen RTL),,,,0,,22875
eco_stage_1,46f0dfe (layout of 5f90bd6),timing ECO and sign-off timing and electrical,17.6,0.0,8.1,,0,22813
rtl_check_1,2afb2ce (layout of route_full_6),sign-off rtl check alone,,,,,,
route_full_6,2afb2ce,make signoff stopped after crossings (trial; flow figures),20.6,0.0,11.7,0,0,
signoff_full_4,95bbc37 (layout route_full_7),make signoff from a clean clone (SIGNOFF PASS),15.9,0.0,10.1,0,0,22818
signoff_release_1,15a1c46 (layout of route_full_7),make signoff --release from a clean clone (SIGNOFF PASS),15.9,0.0,10.1,0,0,22818
rtl_read_memory,cc445f7,sign-off reading of the RTL per unit (no layout),,,,,,
operand_isolation_1,23f1868,RTL runs of the three loads (no layout),,,,,,
power_report_1,bf96851 (layout of 5f90bd6 after the ECO),power report at three loads,,,,,,22813
ci_95bbc37,95bbc37,detailed placement (CI from a clean clone; 1512 s),,,,,,
ci_fde5d5f,fde5d5f,detailed placement (CI from a clean clone; 1702 s),,,,,,
hold_buffers_1,fd0706a,hold buffer classes of release 1.0 (15a1c46): final database on fast SPEF and 10_cts on estimates,,,,,,22818
hold_margins_1,6a73528,hold slack of release 1.0's tree and global-route estimates against its extracted routed wires (fast corner),,,,,,
route_full_8,6a73528,detailed route and ECO (scan order along the tree; hold margins 10/11 ps),17.7,0,8.6,0,0,21968
signoff_full_5,c8d3c8b,make signoff --record from a clean clone: SIGNOFF PASS 28 (layout route_full_8; 131 min),17.7,0,8.6,0,0,21968
signoff_release_2,675ec19,make signoff --release from a clean clone: SIGNOFF PASS 29 and record 19 of 19 (layout route_full_8; 132 min),17.7,0,8.6,0,0,21968
ci_5da7b71,5da7b71,detailed placement (CI from a clean clone; 1808 s),,,,,,
study_833_1,7d102a2 (working tree),tree stage at 833 ps: release 1.1 as it stands (clone C; SLVT in clone B: -65.8 -> +5.1 ps),-65.8,-19846,3.7,,,
route_833_1,7d102a2 (working tree),detailed route and ECO at 833 ps on release 1.1's netlist with SLVT; sign-off slack check +13.4 ps,13.4,0,7.1,0,0,
ci_7c43a60,7c43a60,detailed placement (CI from a clean clone at 833 ps; 1642 s),34.0,0,,0,,21377.9
route_833_2,645173a,detailed route and ECO at 833 ps (synthesis at 943 ps; SLVT 14.5%),14.9,0,8.7,0,0,21867
signoff_full_6,7c43a60,make signoff --record from a clean clone: SIGNOFF FAIL (rtl; open bench/coverage/mutants/gatesim from the locked bench; 114 min),14.9,0,8.7,0,0,21867
route_833_3,2e14831 (working tree),detailed route and ECO at 833 ps without rebuilt logic in setup repair (SLVT 17.2%),17.5,0,10.3,0,0,
ci_dbfe9c9,dbfe9c9,detailed placement (CI from a clean clone; setup repair without rebuilt logic; 2037 s),31.4,0,,0,,21372.3
signoff_full_7,51f67dc,make signoff --record from a clean clone on route_833_3: SIGNOFF OPEN (24 passed; open bench/coverage/mutants/gatesim from the locked bench; rtl PASS; 136 min),22.4,0,8.4,0,0,21924.7
ci_8300f0b,8300f0b,detailed placement (CI trial from a clean clone with an empty home folder; 2065 s),31.4,0,,0,,21372.3
hold_buffers_2,51f67dc,hold buffer classes of route_833_3 against route_full_8 at the tree; global-route and final stages (fast corner),,,10.3,,,21924.7
bench_hold_3,b37b123,fixed bench check of the result behind a CU held by every sink: 44 runs in both simulators at 833 and 943 ps and the hold at seeds 1 to 31 (make hold-seeds); two sign-off faults; probe of holds off a CU boundary at 3e356b3,,,,,,
ci_b37b123,b37b123,detailed placement (CI trial from a clean clone with an empty home folder; coverage and mutants passing; 2259 s),31.4,0,,0,,21372.3
signoff_full_8,28466ba,make signoff --record from a clean clone on route_833_3 with the fixed bench: SIGNOFF PASS (29 passed; bench 15/15 gatesim 22/22 coverage mutants and faults 2/2; 64 min),22.4,0,8.4,0,0,21924.7
ci_c0ad0a3,c0ad0a3,detailed placement (CI trial from a clean clone with an empty home folder; bench coverage and mutants passing; 709 s),31.4,0,19.1,0,0,21372.3
core_reset_1,8c6bac0,bench of quiet data ports from the first edge of a core reset (design review R31): locked sinks; own check of five handshake signals; fault valid_in_reset; both simulators at 833 and 943 ps,,,,,,
route_833_4,65ed71e,layout synthesized anew after R31 (make gds THREADS=8 from a clean clone; ECO stage on extracted wires),5.2,0,10.1,0,0,21925.8
signoff_full_9,a421c74,make signoff --record from a clean clone on route_833_4: SIGNOFF FAIL (28 passed; rtl failed on an optimised reading of the RTL; 53 min),10.4,0,7.6,0,0,21925.8
route_833_5,7a32638,functional ECO of the drain valids on route_833_3 (ECO stage on extracted wires),17.5,0,10.3,0,0,21924.8
signoff_full_10,7a32638,make signoff --record from a clean clone on route_833_5: SIGNOFF PASS (29 passed; own check equiv-routed inconclusive; 69 min),22.4,0,8.4,0,0,21924.8
ci_babd91b,babd91b,detailed placement of the ECO base (CI trial from a clean clone with an empty home folder; bench coverage and mutants passing; 778 s),31.4,0,19.1,0,0,21372.3
signoff_full_11,babd91b,make signoff --record from a clean clone on route_833_5: SIGNOFF PASS (29 passed; every project check passed; 58 min),22.4,0,8.4,0,0,21924.8
