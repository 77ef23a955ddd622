# ==============================================================================
# settings.tcl : layout settings of rqt, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and results
# ------------------------------------------------------------------------------

set design      rqt
set platform    $::env(PLATFORM_DIR)
set results     $::env(FLOW_RESULTS)
set netlist     $::env(FLOW_NETLIST)
set constraints $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Layout runs at the slow corner (SS, 0.63 V, 100 C). Synthesis maps to RVT and
# LVT, and timing repair may also swap cells to SLVT, which is about 16% faster
# than LVT and 34% faster than RVT there. At 833 ps without SLVT the tree stage
# ended 66 ps short; with it, the placed worst slack was above +20 ps.
set vt_flavours {R L SL}
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set memories    {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64}
set memory_lefs [lmap name $memories { string cat $platform/lef/ $name .lef }]
set memory_libs [lmap name $memories { string cat $platform/lib/NLDM/ $name .lib }]
set cell_libs   {}
foreach vt $vt_flavours {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                   AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline: width over height, and cells plus macros over the core. The core was
# sized from the measured areas until RTL freeze, and is now fixed in um as
# {width height}: 18,898.9 um2 of cells and 3,892.4 um2 of macros at 53% give
# 43,002 um2, or 261.792 x 164.160 um on the grid below at 1.595:1.
set core_aspect      1.6
set core_utilization 0.53
set core_fixed       {261.792 164.160}

# Core and die snap to this grid: 8 rows of 0.27 um and 45 M4 tracks of 0.048 um
# high, 8 sites of 0.054 um and 9 M5 tracks of 0.048 um wide.
set grid_y      2.16
set grid_x      0.432
set die_margin  2.16

# Macros: a south band free of macros over the data pins, a halo free of rows,
# and channels of rows in front of the pins that face another macro.
set south_band  20.0
set macro_halo  1.08
set pin_channel 16.2

# Rows and taps
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set south_pin_layer M5
set west_pin_layer  M6
set pin_length      0.192
set pin_corner      4.32

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps as {layer width spacing pitch offset}. M5 and M6 form the lower mesh,
# which also crosses the macros' M4 rails; M7, M8 and M9 carry power across
# the block, with the supply pins on M9.
set core_straps {
    {M5 0.120 0.072  5.400 1.080}
    {M6 0.288 0.096  5.400 1.080}
    {M7 0.544 0.160 21.600 3.240}
    {M8 1.600 1.000 21.600 5.400}
    {M9 1.600 1.000 21.600 5.400}
}
set macro_strap {M5 0.120 0.072 2.160 0.540}

# Layers whose straps must cross every column of memories
set memory_strap_layers {M7 M9}

# The memory grids stop short of the row halo, so the core straps still reach
# the rails of the rows beside each memory.
set macro_grid_halo 0.54
set supply_pin_layer M9

# Via cut pitches above M6, against the spacing rules of V6, V7 and V8
set cut_pitch(M6,M7) 0.078
set cut_pitch(M7,M8) 0.078
set cut_pitch(M8,M9) 0.114

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_enable      scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_core_chains 15
set scan_ring_chain  15
set scan_out_buffer  BUFx2_ASAP7_75t_R

# First flop of each synchronizer: a chain never ends on one.
set sync_first_stage {*.first_stage*}

# Once the clock tree is built the chains are stitched again along it. A chain
# steps from one leaf of the tree to another only where the next leaf's clock
# arrives at most this much later at the fast corner, in ps, so that the shift
# path's own clock-to-output covers the hold check.
set scan_branch_skew 10

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

# Signals route on M2 to M7; M1 holds the cells' pins and rails, M8 and M9 the
# power straps.
set signal_layers    M2-M7
set clock_layers     M4-M7
set place_density    0.60
set max_fanout       24
set dont_use_cells   {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Share of each routing layer's tracks held back in global routing. The pin
# access of the dense multiplexers (reference builder, memory pin channels)
# lies on M2 and M3, so they keep a quarter for the detailed router; M4 to M7
# hold back less, which lets global routing lift crossing nets there instead
# of overflowing the lower layers.
set route_adjustment {
    {M2-M3 0.25}
    {M4-M7 0.15}
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# From the clock tree on, the stages time and repair at the slow corner for
# setup and at the fast one (FF, 0.77 V, 0 C) for hold as well.
set corners        {slow fast}
set fast_cell_libs [string map {_SS_ _FF_} $cell_libs]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock wires are estimated with M5's values, the middle of the clock layers.
set clock_wire_layer M5

# Trunk from the west clock pin to the centre of the logic: one strong buffer
# at each end, on a net of double spacing on the clock layers. Its width stays
# the least, because the layers' width tables allow no double width (M4 and M5
# take 0.024 um, then 0.120 um) and the router uses no generated wide vias.
set trunk_buffer       BUFx16f_ASAP7_75t_L
set trunk_pin_distance 2.0
set trunk_ndr_layers   M4:M7
set trunk_width        {*1}
set trunk_spacing      {*2}

# Memory clock pins and their clock gates: a strong one beside each pin,
# across the macro halo
set memory_clock_pins    {clk wclk rclk}
set memory_clock_gate    ICGx4_ASAP7_75t_L
set memory_gate_distance 1.5

# Hold repair aims past the fast corner's hold by a margin, in ps, that covers
# what the later stages lose. On the layout of release 1.0, 99% of the hold
# endpoints lost at most 4.9 ps from the tree stage's placement estimate to
# the extracted routed wires, and 5.2 ps from the global routes' estimate,
# and the sign-off command read hold at most 5.4 ps worse than the flow's
# extracted timing. The tree stage therefore aims at 10 ps and global routing
# at 11 ps, and the ECO stage mends the rest on extracted wires.
set hold_margin_cts   10
set hold_margin_route 11

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# The detailed router runs on at most eight threads.
set route_threads 8

# Fill of every row gap, decaps first where they fit, in each threshold
# flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt $vt_flavours {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}
