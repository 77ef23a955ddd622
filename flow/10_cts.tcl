# ==============================================================================
# 10_cts.tcl : clock trunk, clock trees and timing repair behind them
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 9_place_detail $corners

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------

# Each memory clock pin has a clock gate of its own, so the tree builder sees
# it as one more sink of the register tree, behind a gate, and balances it
# against the registers. Each of these gates is made strong and moved beside
# its pin, across the macro halo, so that its short net adds little to the
# memory's clock.
set memory_gates 0
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
        set drivers [lmap other [[$iterm getNet] getITerms] { if {![$other isOutputSignal]} continue; set other }]
        set gate [[lindex $drivers 0] getInst]
        $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
        set pin [$iterm getBBox]
        set macro [$inst getBBox]
        if {[$pin xMin] <= [$macro xMin]} {
            set x [expr {[$macro xMin] - [dbu $memory_gate_distance] - [[$gate getMaster] getWidth]}]
        } else {
            set x [expr {[$macro xMax] + [dbu $memory_gate_distance]}]
        }
        $gate setLocation $x [$pin yMin]
        incr memory_gates
    }
}
puts "cts: $memory_gates memory clock gates beside their pins"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The centre of the logic is the mean place of the registers of clk.
set sum_x 0.0
set sum_y 0.0
set registers [get_cells -quiet [all_registers -clock clk -cells]]
foreach cell $registers {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre [list [microns [expr {$sum_x / [llength $registers]}]] [microns [expr {$sum_y / [llength $registers]}]]]
puts [format "cts: centre of %d registers at %.1f %.1f um" [llength $registers] {*}$centre]

# One buffer at the centre takes every load of the clock pin, and one beside
# the pin drives the trunk between them, which keeps double spacing and is left
# alone by the tree builder and the repairs.
insert_buffer -net clk -buffer_cell $trunk_buffer -location $centre \
    -buffer_name clock_root_buffer -net_name clock_root
set clock_pin [[$block findBTerm clk] getBBox]
set pin_side [list [expr {[microns [$clock_pin xMax]] + $trunk_pin_distance}] [microns [$clock_pin yMin]]]
insert_buffer -net clk -buffer_cell $trunk_buffer -location $pin_side \
    -buffer_name clock_pin_buffer -net_name clock_trunk
set trunk_cells [get_cells {clock_root_buffer* clock_pin_buffer*}]
set trunk_net [get_nets -of_objects [get_pins -of_objects [get_cells clock_pin_buffer*] -filter {direction == output}]]
create_ndr -name clock_trunk -width [list $trunk_ndr_layers $trunk_width] -spacing [list $trunk_ndr_layers $trunk_spacing]
assign_ndr -ndr clock_trunk -net [get_full_name $trunk_net]
set_dont_touch $trunk_cells
set_dont_touch $trunk_net
detailed_placement
puts "cts: trunk [get_full_name $trunk_net] from [join $pin_side { }] to [join $centre { }] um"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The register tree of clk grows from the root buffer at the centre, with the
# branches behind the clock gates balanced against the free ones. ring_clk gets
# a small tree of its own.
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets

# Port budgets now count from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing 10_cts before_repair

# Hold repair pads only the endpoints under the margin. A router whose repair
# keeps more in hand by default names its own options in FLOW_ROUTER_OPTIONS.
set stage_hold_options {}
set stage_setup_options {}
if {[info exists ::env(FLOW_ROUTER_OPTIONS)]} { source $::env(FLOW_ROUTER_OPTIONS) }

repair_design
repair_timing -setup -setup_margin 0 {*}$stage_setup_options
repair_timing -hold -hold_margin $hold_margin_cts {*}$stage_hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 10_cts repaired

check_macros
check_supplies
check_endpoints
save_stage 10_cts
