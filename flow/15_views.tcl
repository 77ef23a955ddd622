# ==============================================================================
# 15_views.tcl : abstract, netlists, layout and constraints for hand-off
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_db $results/final/$design.odb

set views $results/views
file mkdir $views

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, apart from the
# pins, so the parent routes around the block and joins its M9 supply pins.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The sign-off netlist leaves out the taps, fillers and decaps, which carry no
# logic and have no timing view. The LVS netlist keeps every cell and the supply
# connections.
set physical_cells [concat [list $tap_cell] $fill_cells]
write_verilog -remove_cells $physical_cells $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_lvs.v

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

# Copies, never links: a later run that rewrites the flow's files in place must
# not change a set of views that has been handed off.
file delete -force $views/$design.gds
exec cp -L $results/final/$design.gds $views/$design.gds
set constraint_dir [file normalize [file join [file dirname [info script]] .. constraints]]
foreach mode {func shift} {
    file copy -force $constraint_dir/${design}_$mode.sdc $views/${design}_$mode.sdc
}

set block [ord::get_db_block]
set die   [$block getDieArea]
puts [format "views: abstract %.3f x %.3f um, %d pins" \
    [microns [$die dx]] [microns [$die dy]] [llength [$block getBTerms]]]
