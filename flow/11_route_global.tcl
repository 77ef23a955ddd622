# ==============================================================================
# 11_route_global.tcl : global routes, antenna and timing repair on them
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 10_cts $corners 1

# Signals on M2 to M7 and the clock on M4 to M7, with a share of each layer's
# tracks held back for the detailed router
foreach adjustment $route_adjustment {
    set_global_routing_layer_adjustment {*}$adjustment
}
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
# Hold repair pads only the endpoints under the margin. A router whose repair
# keeps more in hand by default names its own options in FLOW_ROUTER_OPTIONS.
set stage_hold_options {}
set stage_setup_options {}
if {[info exists ::env(FLOW_ROUTER_OPTIONS)]} { source $::env(FLOW_ROUTER_OPTIONS) }

repair_design
repair_timing -setup -setup_margin 0 {*}$stage_setup_options
repair_timing -hold -hold_margin $hold_margin_route {*}$stage_hold_options
detailed_placement

# Detailed routing starts only from a global route without overflow. The
# router writes the congestion report only when an edge overflows, listing
# each one, so the report of the first route is cleared first. It writes the
# markers stored in the database, and an incremental route that finds no
# overflow stores none, so the first route's markers are removed as well;
# left in, they came back as the final route's (GRT-1279).
set congestion_report $results/reports/11_route_global_congestion.rpt
file delete -force $congestion_report
foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
}
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

set overflow_edges 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow_edges [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "route: $overflow_edges gcell edges overflow after repair"
if {$overflow_edges > 0} { error "route: detailed routing needs a global route without overflow" }

estimate_parasitics -global_routing
report_stage_timing 11_route_global repaired

check_macros
check_supplies
save_stage 11_route_global
