===================================================
synth_port_edge: ports timed from the register edge
===================================================

Synthesis times a port delay on a real clock from the clock port, so an input
gains the depth of the estimated tree and an output loses it. The sign-off
constraints give port delays against the registers' mean clock arrival
(``at_mean_arrival``), which cancels the tree. Synthesis therefore saw output
paths 175 ps tighter, and input paths 175 ps looser, than sign-off does.

The first trial placement (place_trial_1) showed the gap. Its worst slack with
ideal clocks after global placement was +1.0 ps, where synthesis had estimated
a miss of 124 ps on the output drain's paths to ``lvl_data``.

The fix sets the clock latency to 0 after the constraints are read in the
synthesis script, so that port paths count from the edge at the registers. The
register-to-register estimate keeps its own skew figures. The table below gives
the estimate before and after, on the working tree at commit 3cf9281.

================= =========================== ============================
Figure            Before                      After
================= =========================== ============================
Clock estimate    missed by 129 ps            met with 21 ps to spare
Worst path        read pointer to lvl_data    quantizer multiply and add
Cells             47,013                      48,196
================= =========================== ============================

The inputs lose the 175 ps that they were given before, so their paths are now
built for the budget of 377 ps that sign-off holds them to.
