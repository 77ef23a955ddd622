=================================================================
Run study_833_1: release 1.1 with ``clk`` at 833 ps
=================================================================

Release 1.1 closes ``clk`` at 943 ps with +17.7 ps of setup slack at SS (run signoff_full_5). Its worst path,
``u_dequant.operand_scale`` to ``u_dequant.coef_data``, spends 836 ps from clock pin to D pin through 25
cells, all LVT. This study runs the release 1.1 RTL and netlist with ``clk`` at 833 ps through placement and
the clock tree stage, with scan flops, clock gates, 5% OCV and 28 ps of setup uncertainty, to find out which
paths fail, where they lie, and what can close them.

What was run
============

Three clean clones of commit 7d102a2 (release 1.1 plus records), each with the period set to 833 ps in the
design description and in the functional, shift and flow constraints (the crossing and asynchronous-input
bounds of one core period included).

========== ================================================================================================
Clone      Change beyond the period
========== ================================================================================================
A          None: synthesis maps for 833 ps (``make synth``)
B          Release 1.1's synthesized netlist; the layout may also use SLVT (``vt_flavours {R L SL}``)
C          Release 1.1's synthesized netlist and layout settings, RVT and LVT only
========== ================================================================================================

Clones B and C ran ``make build/flow/10_cts.odb THREADS=7`` side by side. In clone C the tree stage first
stopped in the scan order script (``chain 4 breaks after 950 flops``): setup repair had put a
``CKINVDCx20`` inverter on a flop's output, and the chain trace followed only ``BUF`` and ``INV`` cells. The
trace now also follows ``CKINV`` and ``HB`` cells (commit eac055d), and the stage was run again. The
endpoint tables below come from ``make setup-paths`` (commit ebd265a) on each stage's database, with
placement wires at the slow corner; ``PATHS_BELOW=40``.

Synthesis
=========

Mapped for 833 ps, synthesis estimated the clock missed by 1 ps and grew the netlist from 131,902 cells and
22,779.0 um2 to 139,935 cells and 23,620.8 um2 (+842 um2, +3.7%). The floorplan window allows cells and
macros of about 23,200 um2 at most (53% +/- 1% of the 42,975.8 um2 core), which release 1.1 already fills to
22,889 um2, so a faster synthesis does not fit the outline. Clones B and C keep the 943 ps netlist.

Release 1.1 as it stands (clone C)
==================================

Placement repair started from 1,686 endpoints under its 25 ps margin (WNS -107.3 ps against the margin) and
ended at 31 endpoints under 0 ps, worst -13.5 ps, after detailed placement. Behind the clock tree, before
repair, the worst slack was -147.8 ps; after repair it was -65.8 ps with 1,259 endpoints under 0 ps and a
TNS of -19,846 ps. The stage's hold repair met its 10 ps margin. The endpoints under 0 ps after the tree
stage, by kind:

.. code-block:: text

   kind                   ends    worst leaf loop  closable
   register               1255    -65.8       383      1255
   memory                    0        -         0         0
   clock gate enable         3    -39.8         0         3
   input port                0        -         0         0
   output port               1    -35.8         0         1
   crossing                  0        -         0         0

No memory path fails (17 memory input pins lie under +20 ps, the worst at +3.0 ps), and no crossing or
asynchronous input lies within 40 ps of its 833 ps bound. The three clock gate enables are the operand and
product gates of ``u_inv_xform.u_column``, driven from ``compute_large`` through 22 cells, and the port path
is ``u_input.fill_half`` to ``orig_ready`` (7 cells, 295 ps). By end unit:

.. code-block:: text

   unit                           ends    worst     depth      delay ps   RVT/LVT/SLVT  leaf closable
   u_quant                          65    -65.8     23/25       702/733       4/1478/0    65       65
   u_block_pred                     41    -59.1     20/24       689/738       57/756/0     0       41
   u_inv_xform.u_leaf               95    -53.5     22/27       699/737      76/2043/0    95       95
   u_fwd_xform.u_column            212    -49.7     19/27       672/716     254/3872/0     0      212
   u_inv_xform.u_row               185    -47.5     25/29       706/734      69/4524/0     0      185
   u_fwd_xform.u_leaf              105    -43.3     23/26       692/730      74/2305/0   105      105
   u_dequant                        64    -40.1     26/28       728/740       0/1635/0    64       64
   u_inv_xform.u_column            245    -39.8     22/27       678/719     472/4860/0     0      245
   port                              1    -35.8       7/7       295/295          2/4/0     0        1
   u_leaf_pred                      52    -33.1     21/26       693/729      110/965/0    52       52
   u_block_ref                     122    -31.7     21/25       697/715     115/2493/0     0      122
   u_fwd_xform.u_row                49    -31.2     21/26       683/719      120/928/0     0       49
   u_leaf_delay                      3    -19.9     10/11       492/495         0/31/0     0        3
   u_cost                           18    -16.6     19/22       701/718       63/274/0     0       18
   u_recon                           2    -15.7     18/18       664/667         0/35/0     2        2

Depth is the mean and largest cell count from the launching flop to the endpoint, and delay the mean and
largest data delay from the launching clock pin. The worst start and end registers:

.. code-block:: text

   start                                        end                                           ends   worst depth  delay SLVT est leaf
   u_quant.operand_coef[*][*]                   u_quant.level_data[*]                           62   -65.8    24    715     50.4 yes
   u_block_ref.out_size[*]                      u_block_pred.plan_dc[*]                          8   -59.1    24    738     60.8 no
   u_dequant.coef_leaf                          u_inv_xform.u_leaf.partial[*][*]                57   -53.5    24    731     65.2 yes
   u_fwd_xform.u_column.fill_large              u_fwd_xform.u_column.even_even[*][*][*]         26   -49.7    20    696     63.4 no
   u_inv_xform.u_row.eo_operand[*][*][*]        u_inv_xform.u_row.eo_product[*][*]              24   -47.5    26    734     71.7 no
   u_inv_xform.u_row.odd_low_product[*][*]      u_inv_xform.u_row.g_slot[*].value[*]            72   -44.7    29    728     73.5 no
   u_fwd_xform.u_leaf.g_row_reg[*].value[*][*]  u_fwd_xform.u_leaf.partial[*][*]                49   -43.3    25    726     74.6 yes
   u_dequant.operand_scale[*]                   u_dequant.coef_data[*]                          64   -40.1    28    739     79.9 yes
   u_inv_xform.u_column.compute_large           u_inv_xform.u_column.u_operand_gate.u_icg        1   -39.8    22    555     50.4 no
   u_leaf_delay.residual_data[*]                u_fwd_xform.u_leaf.g_row_reg[*].value[*][*]     46   -36.7    23    698     76.7 yes
   u_input.fill_half$_DFFE_PP_                  orig_ready                                       1   -35.8     7    295     20.6 no
   u_leaf_ref.out_mode[*]                       u_leaf_pred.s1_base[*]                          17   -33.1    24    729     85.4 yes

The leaf loop (residual, forward DST, quantizer, dequantizer, inverse DST, reconstruction, neighbour store,
leaf reference builder and predictor) holds 383 of the 1,259 failing endpoints, and the worst one. The
paths are spread over every datapath unit at 20 to 29 cells and 670 to 740 ps of data delay, almost all of
them LVT already: there is no single path that a stage would fix, and a stage added in the leaf loop would
have to be paid for by another one removed.

Split: threshold voltage or logic
=================================

At SS the kit's SLVT cells switch in 0.657 of the RVT delay and 0.838 of the LVT delay (mean over 15 common
cells, read from the slow-corner Liberty by ``checks/setup_paths.py``). Scaling each path's RVT and LVT cells
by these ratios puts every one of the 1,259 endpoints above 0 ps, the worst at +50 ps, and every one of the
1,894 endpoints under +20 ps above +20 ps. By this estimate none needs logic moved, a stage added or useful
skew. Clone B tested the estimate.

SLVT allowed (clone B)
======================

With SLVT in the layout's libraries and nothing else changed, placement repair closed every endpoint; after
detailed placement the worst slack was +32.4 ps, with no endpoint under +20 ps and cell area unchanged within
0.1%. Behind the clock tree the stage ended at +5.1 ps (42 endpoints under +20 ps, 22 of them in the leaf
loop, the worst ``u_dequant.coef_data`` to ``u_inv_xform.u_leaf.partial``), with 1,451 hold buffers and hold
met at both corners. SLVT cells were 13.0% of the logic cells of the final netlist (run route_833_1).

=============================== ============== ============== ==============
Stage, worst setup slack at SS  Release 1.1    Clone C        Clone B
                                943 ps         833 ps         833 ps, SLVT
=============================== ============== ============== ==============
Detailed placement              +34 to +37     -13.5          +32.4
Clock tree, after repair        +8.0           -65.8          +5.1
=============================== ============== ============== ==============

Conclusion
==========

Every failing path at 833 ps can be closed by threshold voltage and sizing within the caps. The RTL of
release 1.1 therefore stays as it is: placed worst slack at SS is +32.4 ps at 833 ps, above the +20 ps at
which the RTL of this grade is frozen, and no cycle is added to any loop. Synthesis keeps mapping for
943 ps, since an 833 ps mapping overfills the floorplan window, and the layout's repairs may use SLVT.

Not covered here: hold, power and IR drop at the new period are judged on the routed layout (run
route_833_1), and the estimate of the SLVT gain leaves out wire delay, which SLVT does not shorten.
