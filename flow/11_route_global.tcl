# ==============================================================================
# 11_route_global.tcl : global routes, antenna and timing repair on them
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 10_cts $corners 1

# Signals on M2 to M7 and the clock on M4 to M7, with a share of each layer's
# tracks held back for the detailed router. A route that overflows stops here.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $results/reports
global_route -congestion_report_file $results/reports/11_route_global_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 11_route_global routed

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so this finds nothing unless
# that changes; a finding with no diode cell to repair it stops the stage.
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break an antenna rule"
if {$antenna_nets > 0} { repair_antennas }

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Cells that the repairs add or move are legalized and their nets routed again
# within the same session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/11_route_global_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 11_route_global repaired

check_macros
check_supplies
save_stage 11_route_global
