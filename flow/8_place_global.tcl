# ==============================================================================
# 8_place_global.tcl : timing-driven global placement and electrical repair
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 7_scan_stitch

# The scan enable reaches every flop and clock gate. The fanout bound gives it,
# and every other wide net, a buffer tree in the repair below.
set_max_fanout $max_fanout [current_design]

# The placer judges congestion by global routes with the router's own
# adjustments, so that it makes room where the router will run short.
foreach adjustment $route_adjustment {
    set_global_routing_layer_adjustment {*}$adjustment
}
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# Every data, reset and scan port gets a buffer of its own beside its pin, so
# that no port meets logic directly. The clock ports get theirs with the tree.
# The nets between the ports and these buffers are kept as they are, because
# setup repair would otherwise hang some loads on the port again.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} continue
    set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
}

estimate_parasitics -placement
repair_design

# Setup repair by sizing and buffering at placement, so that the clock tree and
# the router start from a met clock. The margin covers the spread of placement
# between small netlist changes, about 25 ps.
set setup_margin 25
set stage_setup_options {}
if {[info exists ::env(FLOW_ROUTER_OPTIONS)]} { source $::env(FLOW_ROUTER_OPTIONS) }
repair_timing -setup -setup_margin $setup_margin {*}$stage_setup_options

set scan_fanout [llength [get_pins -quiet -of_objects [get_nets $scan_enable] -filter "direction == input"]]
puts "place: $scan_enable drives $scan_fanout pins after repair"
if {$scan_fanout > $max_fanout} { error "place: $scan_enable has no buffer tree" }

check_macros
check_supplies 0
check_endpoints
save_stage 8_place_global
