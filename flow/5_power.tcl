# ==============================================================================
# 5_power.tcl : power grid from the M1 rails to the M9 supply pins
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 4_taps

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower mesh on M5 and M6, power straps on M7, M8 and M9
foreach strap $core_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6,M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(M7,M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8,M9)

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Each memory has its supply on horizontal M4 rails. Fine M5 straps cross every
# rail, and the core's M6 straps take them over the memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_grid_halo
lassign $macro_strap layer width spacing pitch offset
add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supplies
save_stage 5_power
