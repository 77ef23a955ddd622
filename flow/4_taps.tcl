# ==============================================================================
# 4_taps.tcl : rows cut around the macros, well taps and end caps
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 3_pins

# The halo keeps the macro edges free of rows. A row piece too short for the tap
# rule is dropped, so no cell lands beside a macro out of a tap's reach.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  14

check_supplies 0
save_stage 4_taps
