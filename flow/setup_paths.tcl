# ==============================================================================
# setup_paths.tcl : worst setup path of every endpoint at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
set stage $::env(PATHS_STAGE)
set clock_tree [expr {[regexp {^(1[0-9])_} $stage] ? 1 : 0}]
read_stage $stage slow $clock_tree
estimate_parasitics -placement

proc clock_name {clock} {
    if {$clock eq ""} { return - }
    return [get_property $clock name]
}

# Endpoints under the slack bound, one line each, times in ps
set bound $::env(PATHS_SLACK_BELOW)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set out [open $::env(PATHS_OUT) w]
puts $out "# stage $stage, placement wires, slow corner, endpoints with setup slack under $bound ps"
puts $out "# worst slack [format %.1f [worst_slack -max]] ps"
puts $out "# endpoint startpoint slack launch_clock capture_clock data_delay cells R L SL memory"
foreach path $paths {
    set points [get_property $path points]
    set start_time [get_property [lindex $points 0] arrival]
    set flavours [dict create R 0 L 0 SL 0]
    set memory 0
    set cells 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr flavours $flavour
        } elseif {[string match fake* $master]} {
            set memory 1
        }
    }
    set arrival [get_property [lindex $points end] arrival]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    puts $out [join [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [format %.1f [get_property $path slack]] $launch $capture [format %.1f [expr {$arrival - $start_time}]] \
        $cells [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $memory]]
}
close $out
puts "setup paths: [llength $paths] endpoints of $stage under $bound ps written to $::env(PATHS_OUT)"
