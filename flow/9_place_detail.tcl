# ==============================================================================
# 9_place_detail.tcl : legal placement of every cell
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 8_place_global

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
save_stage 9_place_detail
