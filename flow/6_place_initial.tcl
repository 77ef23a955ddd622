# ==============================================================================
# 6_place_initial.tcl : first global placement, which the scan stitch follows
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 5_power

global_placement -density $place_density

save_stage 6_place_initial
