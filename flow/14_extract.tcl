# ==============================================================================
# 14_extract.tcl : extracted parasitics of the routed layout, per corner
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]

# The routed database, as the routing stage saved it before any extraction
read_db $results/12_route_detail.odb

# The kit's rules hold one process model, so the slow, typical and fast files
# carry the same wire values, and the corners differ only in their cell views.
set rc_rules    $platform/rcx_patterns.rules
set spef_corners {slow typical fast}

# The technology LEF gives M8 and M9 no resistance; the rules' own values for
# the least width stand in, rather than a guess from the layers' sizes.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

define_process_corner -ext_model_index 0 $rc_rules
extract_parasitics -ext_model_file $rc_rules

# One file a corner
file mkdir $results/final
foreach corner $spef_corners {
    write_spef $results/final/${design}_$corner.spef
    puts "extract: $results/final/${design}_$corner.spef"
}
