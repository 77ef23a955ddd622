# ==============================================================================
# 3_pins.tcl : data pins on the south edge, control pins on the west edge
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 2_scan_swap

# Bits of a bus, bit 0 first
proc bus {name} {
    set bits [lmap port [get_ports $name\[*\]] { get_full_name $port }]
    lsort -command { apply {{a b} {
        regexp {\[(\d+)\]$} $a -> i
        regexp {\[(\d+)\]$} $b -> j
        expr {$i - $j}
    }} } $bits
}

# South edge, west to east, in the order of the neighbouring spine. Each
# interface runs valid, ready, then its data from bit 0.
set south_pins {}
foreach interface {desc orig res lvl rec} {
    lappend south_pins ${interface}_valid ${interface}_ready {*}[bus ${interface}_data]
}

# West edge, south to north
set west_pins [concat \
    $scan_enable [bus $scan_in_port] [bus $scan_out_port] \
    ring_rst_n ring_in_valid [bus ring_in_data] ring_out_valid [bus ring_out_data] \
    ring_clk rst_n clk]

# Every port is on one of the two lists, once.
set listed [lsort [concat $south_pins $west_pins]]
set ports  [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$listed ne $ports || [llength [lsort -unique $listed]] != [llength $listed]} {
    error "pins: the edge lists and the ports differ"
}

# Evenly spread over each edge, inside the corners, centred on the layer's tracks
set core [[ord::get_db_block] getCoreArea]
proc spread {pins low high offset pitch} {
    set step [expr {($high - $low) / ([llength $pins] - 1)}]
    set places {}
    foreach pin $pins {
        lappend places [expr {$offset + round(($low - $offset) / $pitch) * $pitch}]
        set low [expr {$low + $step}]
    }
    if {[llength [lsort -unique -real $places]] != [llength $places]} { error "pins: two pins share a track" }
    return $places
}

set xs [spread $south_pins \
    [expr {[microns [$core xMin]] + $pin_corner}] [expr {[microns [$core xMax]] - $pin_corner}] 0.012 0.048]
foreach pin $south_pins x $xs {
    place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

set ys [spread $west_pins \
    [expr {[microns [$core yMin]] + $pin_corner}] [expr {[microns [$core yMax]] - $pin_corner}] 0.016 0.064]
foreach pin $west_pins y $ys {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] \
        -pin_size [list $pin_length 0.032] -force_to_die_boundary
}
puts "pins: [llength $south_pins] south, [llength $west_pins] west"

save_stage 3_pins
