# ==============================================================================
# hold_slacks.tcl : hold slack of every endpoint at the fast corner
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
set stage $::env(SLACK_STAGE)
read_stage $stage $corners 1

# Wires as the stage's own repair saw them, or as extracted
switch -glob -- $::env(SLACK_WIRES) {
    placement { estimate_parasitics -placement }
    global {
        foreach adjustment $route_adjustment {
            set_global_routing_layer_adjustment {*}$adjustment
        }
        global_route
        estimate_parasitics -global_routing
    }
    *.spef {
        foreach corner $corners { read_spef -corner $corner $::env(SLACK_WIRES) }
    }
    default { error "hold slacks: unknown wires $::env(SLACK_WIRES)" }
}

# Endpoints within 80 ps of a miss, one line each, slack in ps
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 80]
if {![llength $paths]} { error "hold slacks: no hold path at the fast corner" }
set out [open $::env(SLACK_OUT) w]
puts $out "# stage $stage, wires $::env(SLACK_WIRES), fast corner, endpoint and hold slack in ps"
foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $out
puts "hold slacks: [llength $paths] endpoints of $stage written to $::env(SLACK_OUT)"
