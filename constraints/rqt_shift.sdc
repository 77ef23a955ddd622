# ==============================================================================
# rqt_shift.sdc : scan-shift sign-off constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays get twice the margin.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Scan chains 0 to 14 and the data interfaces run on clk.
set core_inputs  [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                             scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                             desc_valid desc_data[*] orig_valid orig_data[*] res_ready lvl_ready rec_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                             scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                             desc_ready orig_ready res_valid res_data[*] lvl_valid lvl_data[*] rec_valid rec_data[*]}]

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 5000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Ports on ring_clk
# ------------------------------------------------------------------------------

# Scan chain 15 and the ring run on ring_clk.
set ring_inputs  [get_ports {ring_rst_n scan_in[15] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {scan_out[15] ring_out_valid ring_out_data[*]}]

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 5000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The two clocks stay asynchronous in this mode, and no scan chain crosses
# between them. The functional crossings keep the bound of the functional mode.

# Core to ring: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
