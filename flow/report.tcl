# ==============================================================================
# report.tcl : slow-corner timing and area of one saved stage
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
set stage $::env(FLOW_REPORT_STAGE)
read_stage $stage

# Wires from the placement; clocks are ideal until the tree is built.
estimate_parasitics -placement
file mkdir $results/reports
set file $results/reports/$stage.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set block     [ord::get_db_block]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
}

# Global routes, only to count the overflow; nothing is saved.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
sta::with_output_to_variable routing { global_route -allow_congestion }
set overflow 0
foreach line [split $routing \n] {
    regexp {Overflow: (\d+) tracks} $line -> overflow
    regexp {exceed the adjusted capacity by (\d+) tracks} $line -> overflow
}

set summary [format "summary: stage %s wns %.1f tns %.1f hold %.1f overflow %d cells %d cell_area %.1f" \
    $stage $setup_wns $setup_tns $hold_wns $overflow $cells $cell_area]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area >> $file
set summary_file [open $file a]
puts $summary_file $summary
close $summary_file

report_checks -path_delay max -group_path_count 3 -digits 1
report_design_area
puts $summary
