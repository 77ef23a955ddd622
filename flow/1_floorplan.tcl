# ==============================================================================
# 1_floorplan.tcl : outline, rows, tracks and macro placement
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Measured areas of the synthesized netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of the starting utilization, wider than high, on the row and track grid
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $grid_y]
set core_width  [snap [expr {$core_area / $core_height}] $grid_x]
if {[llength $core_fixed]} { lassign $core_fixed core_width core_height }
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%, %.3f:1)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_width / $core_height}]]

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_ux + $die_margin}] [expr {$core_uy + $die_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# Supply nets of every cell, also of those that later stages add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is found by the wrapper instance that holds it, and placed by its
# role in the data flow. Its pins lie on its west edge in R0, so MY faces them
# east. Heights step on the M4 track pitch, which keeps the pins on tracks.
# A trial run (FLOW_TRIAL=1) places an unfinished netlist that lacks macros.
proc find_macros {pattern} {
    set found [lsort [lmap inst [macro_instances] {
        if {![string match $pattern [$inst getName]]} continue
        $inst getName
    }]]
    if {![llength $found]} {
        if {![info exists ::env(FLOW_TRIAL)] || !$::env(FLOW_TRIAL)} { error "floorplan: no macro matches $pattern" }
        puts "floorplan: trial run without $pattern"
    }
    return $found
}
proc macro_size {name cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$name ne ""} { set master [[[ord::get_db_block] findInst $name] getMaster] }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
proc put_macro {name x y orientation} {
    if {$name eq ""} return
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %-28s %8.3f %8.3f %s" $name $x $y $orientation]
}
set track_m4 0.048
set band_top [snap_up [expr {$core_ly + $south_band}] $grid_y]
set core_cx  [snap [expr {($core_lx + $core_ux) / 2}] $grid_x]

# Line buffer: west edge above the ring node and reset synchronizers, pins east
# to the neighbour store
set line_buffer [find_macros *u_line_buf.*]
lassign [macro_size $line_buffer fakeram_256x128] line_width line_height
if {$band_top + $line_height > $core_uy} { error "floorplan: the line buffer does not fit above the south band" }
put_macro $line_buffer $core_lx $band_top MY

# Original buffer: above the input stage, behind the line buffer's pin channel,
# pins east to the residual and distortion logic
set original_buffer [find_macros *u_orig_buf.*]
set original_x [snap_up [expr {$core_lx + $line_width + 2 * $macro_halo + $pin_channel}] $grid_x]
put_macro $original_buffer $original_x $band_top MY

# Transposes: north edge at the centre, back to back, the forward one facing the
# forward transform in the west and the inverse one the dequantizer in the east
set forward_transpose [find_macros *u_fwd_tp.*]
set inverse_transpose [find_macros *u_inv_tp.*]
lassign [macro_size $forward_transpose fakeregfile_64x64] transpose_width transpose_height
set transpose_y [expr {floor(($core_uy - $transpose_height) / $track_m4) * $track_m4}]
put_macro $forward_transpose [expr {$core_cx - $transpose_width}] $transpose_y R0
put_macro $inverse_transpose $core_cx $transpose_y MY

# Reconstruction memories: stacked on the east edge, pins west into a channel.
# Stacked memories keep both halos between them, since their M4 obstructions
# and the pins at their corners break the spacing rules when they abut.
set column_y $band_top
foreach name [find_macros *u_rec_mem*] {
    lassign [macro_size $name fakeregfile_64x64] reconstruction_width height
    put_macro $name [expr {$core_ux - $reconstruction_width}] $column_y R0
    set column_y [snap_up [expr {$column_y + $height + 2 * $macro_halo}] $track_m4]
}
if {$column_y > $core_uy} { error "floorplan: the reconstruction memories do not fit on the east edge" }

# Level memories: stacked west of that channel, pins west towards the quantizer
# and the output drain
set column_y $band_top
foreach name [find_macros *u_lvl_mem*] {
    lassign [macro_size $name fakeram7_128x64] level_width height
    set level_x [expr {$core_ux - $reconstruction_width - 2 * $macro_halo - $pin_channel - $level_width}]
    put_macro $name [snap $level_x $grid_x] $column_y R0
    set column_y [snap_up [expr {$column_y + $height + 2 * $macro_halo}] $track_m4]
}

check_macros
save_stage 1_floorplan
