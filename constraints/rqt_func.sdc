# ==============================================================================
# rqt_func.sdc : functional-mode sign-off constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 833   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Data interfaces on clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_inputs  [get_ports {desc_valid desc_data[*] orig_valid orig_data[*] res_ready lvl_ready rec_ready}]
set core_outputs [get_ports {desc_ready orig_ready res_valid res_data[*] lvl_valid lvl_data[*] rec_valid rec_data[*]}]

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 377 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_output_delay {*}$core_edge -max 425 $core_outputs
set_output_delay {*}$core_edge -min 0   $core_outputs

# ------------------------------------------------------------------------------
# Register ring on ring_clk
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set ring_edge [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_edge -max 5000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous ports
# ------------------------------------------------------------------------------

set async_inputs  [get_ports {rst_n ring_rst_n scan_en scan_in[*]}]
set async_outputs [get_ports {scan_out[*]}]

# Resets and scan inputs: two-flop synchronizers or static in this mode
set_max_delay 833 -ignore_clock_latency -from $async_inputs

# Resets and scan inputs: no hold relation to any clock
set_false_path -hold -from $async_inputs

# Scan outputs: static in this mode
set_max_delay 833 -ignore_clock_latency -to $async_outputs

# Scan outputs: no hold relation to any clock
set_false_path -hold -to $async_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends in a synchronizer or in a
# FIFO word qualified by a synchronized Gray pointer, so its delay is bounded by
# one core period and its hold check has no meaning.

# Core to ring: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: bounded by one core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
