# ==============================================================================
# procs.tcl : loading, saving and checks for every stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Loading and saving
# ------------------------------------------------------------------------------

# One corner, slow, through placement; slow and fast from the clock tree on.
# The memories have one view, which both corners read.
proc read_libraries {{corners slow}} {
    if {[llength $corners] == 1} {
        foreach lib [concat $::cell_libs $::memory_libs] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach lib [concat $::cell_libs $::memory_libs] { read_liberty -corner slow $lib }
    foreach lib [concat $::fast_cell_libs $::memory_libs] { read_liberty -corner fast $lib }
}

# Every query of the constraints must match, name by name, so that a renamed
# port or cell stops the flow instead of dropping its constraint.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set patterns [lindex $args end]
            if {[llength $args] == 1 || [string index [lindex $args end-1] 0] ne "-"} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                        error "constraints: QUERY matches nothing for '$pattern'"
                    }
                }
            }
            return [::loose_QUERY {*}$args]
        }]
    }
    set failed [catch { read_sdc $::constraints } message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { error $message }
}

# Behind the clock tree the clocks are propagated, and the port delays count
# from the mean clock arrival at the registers.
proc read_stage {stage {corners slow} {clock_tree 0}} {
    read_libraries $corners
    read_db $::results/$stage.odb
    set ::clock_tree_built $clock_tree
    read_constraints
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
    write_db  $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog -remove_cells [list $::tap_cell] $::results/$stage.v
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

proc macro_instances {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Macros lie inside the core, outside the south band, fixed and apart.
proc check_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set band_top [expr {[$core yMin] + [dbu $::south_band]}]
    set faults {}
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box yMin] < $band_top} { lappend faults "$name enters the south band" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
    puts "check: [llength [macro_instances]] macros legal"
}

# Every supply pin of every instance is on its net, and each net reaches the
# grid's pins.
proc check_supplies {{grid 1}} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $open]} { error "unconnected supply pins: [llength $open], such as [lrange $open 0 4]" }
    if {$grid} {
        foreach net {VDD VSS} {
            if {[catch { check_power_grid -net $net } ok] || $ok eq "0"} {
                error "supply net $net does not reach every instance: $ok"
            }
        }
    }
    puts "check: supplies connected"
}

# Every endpoint has a setup requirement, from a clock or from a path delay.
proc check_endpoints {} {
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set open {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {[llength $pin] && [get_property $pin slack_max] ne "INF"} continue
        lappend open $name
    }
    if {[llength $open]} { error "unconstrained endpoints: [llength $open], such as [lrange $open 0 4]" }
    puts "check: every endpoint constrained"
}

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at both, in ps, on one line of the log
proc report_stage_timing {stage step} {
    set line [format "timing: %s %s setup wns %.1f tns %.1f" $stage $step \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        append line [format " hold_%s %.1f tns %.1f" $corner \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $line
}
