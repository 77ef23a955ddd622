# ==============================================================================
# router_options.tcl : laypnr's own options for the flow's repairs
# ==============================================================================

# ECO on the routed database. laypnr's repair_timing goes further than
# OpenROAD's by default: setup repair may move cells, place a crowded die again
# and rebuild logic, and hold repair also pads endpoints just over the margin,
# which took 2,050 buffers and 385 resized cells for six endpoints on the layout
# of route_full_5. These options keep both to sizing and buffering in place,
# and hold repair to the endpoints under the margin (six buffers there).
set eco_setup_options {-skip_remap -skip_cell_moves -skip_placing_again}
set eco_hold_options  {-hold_missed_only -skip_cell_moves -skip_placing_again}

# Hold repair at the tree and global-route stages, whose margins are derived
# from the flow-against-sign-off correlation, pads the endpoints under the
# margin only.
set stage_hold_options {-hold_missed_only}

# Setup repair at placement, behind the tree and on the global routes rebuilds
# no cones of logic. At 833 ps laypnr's repair rebuilt 1,647 cones (route_833_2),
# and the sign-off comparison with the RTL then paired only half the registers;
# without it the layout ended 9.4 ps better (route_833_3).
set stage_setup_options {-skip_remap}
