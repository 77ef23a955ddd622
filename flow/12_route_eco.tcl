# ==============================================================================
# 12_route_eco.tcl : functional and timing ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]

# ------------------------------------------------------------------------------
# Margins and modes
# ------------------------------------------------------------------------------

# Slack to aim for on this stage's extracted timing, in ps. On the layouts of
# runs route_full_5 and eco_stage_1 the sign-off command read setup 3.4 to
# 17.1 ps better than this timing in every mode and corner, and fast-corner
# hold at most 5.4 ps worse (at an input port's register), so setup aims at 0
# and hold at 10 ps, which keeps at least 4.6 ps of hold at sign-off.
set eco_setup_margin 0
set eco_hold_margin  10

set eco_modes   [dict create func rqt_func.sdc shift rqt_shift.sdc]
set eco_corners [dict create \
    slow [concat $cell_libs $memory_libs] \
    fast [concat $fast_cell_libs $memory_libs]]
set scenes {}
foreach mode [dict keys $eco_modes] {
    foreach corner [dict keys $eco_corners] { lappend scenes ${mode}_$corner }
}

# ------------------------------------------------------------------------------
# Timing and change records
# ------------------------------------------------------------------------------

# Worst and total slack of each scene, in ps, with the endpoints under the
# margins and the pins over a slew, capacitance or fanout limit
proc scene_timing {} {
    set table {}
    foreach scene $::scenes {
        set row {}
        foreach {side margin} [list max $::eco_setup_margin min $::eco_hold_margin] {
            set under [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1]
            lappend row [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene] [llength $under]
        }
        foreach limit {-max_slew -max_capacitance -max_fanout} {
            sta::with_output_to_variable text { report_check_types $limit -violators -scenes $scene }
            lappend row [regexp -all -line {\(VIOLATED\)$} $text]
        }
        dict set table $scene $row
    }
    return $table
}

# Master, place and orientation of every cell but the fill
proc cell_records {} {
    set records {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set records [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Wiring and pins of every signal net, each pin with its cell's master and
# place, so that a net differs from its record when it loses its wires or a
# pin is added, removed, resized or moved
proc net_records {} {
    set records {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set records [$net getName] [list [expr {[$net getWire] ne "NULL"}] [lsort $pins]]
    }
    return $records
}

proc fill_records {} {
    set records {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lappend records [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $records]
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    return 1
}

# ------------------------------------------------------------------------------
# Routed database, modes and corners
# ------------------------------------------------------------------------------

foreach lib [concat $cell_libs $fast_cell_libs $memory_libs] { read_liberty $lib }
read_db $results/12_route_detail.odb
set block [ord::get_db_block]

# One scene for each mode and corner, each with its corner's extraction, read
# ahead of the constraints: the port delays count from the registers' mean
# clock arrival, which must come from the extracted clock wires.
foreach mode [dict keys $eco_modes] { set_mode $mode }
foreach mode [dict keys $eco_modes] {
    foreach {corner libs} $eco_corners { define_scene ${mode}_$corner -mode $mode -liberty $libs }
}
foreach scene $scenes {
    read_spef -corner $scene $results/12_route_detail_[lindex [split $scene _] end].spef
}

set clock_tree_built 1
foreach {mode file} $eco_modes {
    set_mode $mode
    set constraints [file join [file dirname $::env(FLOW_SDC)] $file]
    read_constraints
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set timing_before [scene_timing]
set cells_before  [cell_records]
set nets_before   [net_records]
set fill_before   [fill_records]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The fill makes room for new cells and is put back once they are legal.
remove_fillers
foreach adjustment $route_adjustment {
    set_global_routing_layer_adjustment {*}$adjustment
}
global_route -start_incremental

# The functional ECO goes in ahead of the repairs, which then time its cells.
source [file join [file dirname [info script]] functional_eco.tcl]

# Only sizing and buffering: cells stay where they are, the clock tree is left
# alone, no logic is rebuilt, and hold repair pads only the endpoints under the
# margin, so that the change stays local. A router whose repairs go further by
# default names its own options to that end in the file FLOW_ROUTER_OPTIONS.
set eco_setup_options {}
set eco_hold_options  {}
if {[info exists ::env(FLOW_ROUTER_OPTIONS)]} { source $::env(FLOW_ROUTER_OPTIONS) }

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_last_gasp -skip_buffer_removal \
    {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

set cells_after [cell_records]
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name record} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $record 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $record} {
        lappend moved $name
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
set changed [concat $added $resized $moved]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed]]

# ------------------------------------------------------------------------------
# Placement and fill
# ------------------------------------------------------------------------------

# Every other cell is locked while the placer legalizes, so that only new and
# resized cells move.
if {[llength $changed]} {
    set changed_set [dict create]
    foreach name $changed { dict set changed_set $name 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed_set [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires, so that the incremental global
# route gives it new guides and the detailed router routes it again. The
# repairs also strip the wires of some nets that they try and then leave as
# they were; those differ from their record too and are routed again.
set nets_after [net_records]
set rerouted {}
dict for {name record} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $record} continue
    destroy_wire [$block findNet $name]
    lappend rerouted $name
}
global_route -end_incremental

# A pin that loses its access point stops the router with DRT-1231, also on
# nets that the ECO never touched. Their wires are destroyed too and the
# router runs again, at most three times.
set drc_report $results/reports/12_route_detail_drc.rpt
if {[llength $rerouted]} {
    set_thread_count [expr {min($route_threads, [ord::thread_count])}]
    set drc_report $results/reports/12_route_eco_drc.rpt
    file delete $drc_report
    set route_log ""
    for {set round 1} {1} {incr round} {
        set failed [catch {
            tee -variable route_log [list detailed_route \
                -output_drc           $drc_report \
                -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                -top_routing_layer    [lindex [split $signal_layers -] 1] \
                -verbose 1]
        } message]
        if {!$failed} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"]
        if {![string match *DRT-1231* "$route_log\n$message"] || ![llength $pins] || $round == 3} {
            error "eco: detailed route failed in round $round: $message"
        }
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set net   [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            destroy_wire $net
            lappend rerouted [$net getName]
            puts "eco: DRT-1231 on $pin, wires of [$net getName] destroyed"
        }
    }
    set rerouted [lsort -unique $rerouted]
} else {
    puts "eco: nothing to change"
}

if {![file exists $drc_report]} { error "eco: no router report at $drc_report" }
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts [format "eco: %d nets routed again, %d router violations in %s" [llength $rerouted] $violations $drc_report]
if {$violations > 0} { error "eco: $violations router violations left, see $drc_report" }

check_macros
check_supplies
save_stage 12_route_eco

# The final database and DEF are written before any extraction, which would
# drop the router's patches.
file mkdir $results/final
write_db  $results/final/$design.odb
write_def $results/final/$design.def

# ------------------------------------------------------------------------------
# Timing after the ECO
# ------------------------------------------------------------------------------

# The changed layout is extracted here as in the extraction stage, and each
# scene reads the result again.
if {[llength $rerouted]} {
    set rc_rules $platform/rcx_patterns.rules
    set_layer_rc -layer M8 -resistance 8.44656e-3
    set_layer_rc -layer M9 -resistance 8.89465e-3
    define_process_corner -ext_model_index 0 $rc_rules
    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/reports/12_route_eco.spef
    foreach scene $scenes { read_spef -corner $scene $results/reports/12_route_eco.spef }
    set timing_after [scene_timing]
} else {
    set timing_after $timing_before
}
set fill_after [fill_records]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set file [open $results/reports/12_route_eco_changes.rpt w]
puts $file "Timing ECO on 12_route_detail: setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps"
puts $file ""
puts $file "Slack in ps on extracted wires, and the endpoints under each margin"
puts $file [format "%-11s %-6s %9s %9s %6s %9s %9s %6s %5s %5s %6s" \
    scene when setup tns under hold tns under slew cap fanout]
foreach scene $scenes {
    foreach when {before after} table [list $timing_before $timing_after] {
        puts $file [format "%-11s %-6s %9.1f %9.1f %6d %9.1f %9.1f %6d %5d %5d %6d" \
            $scene $when {*}[dict get $table $scene]]
    }
}
puts $file ""

# Fill taken out and put in, by master and place
set fill_kept [dict create]
foreach record $fill_before { dict set fill_kept $record 1 }
set fill_added 0
foreach record $fill_after {
    if {[dict exists $fill_kept $record]} { dict unset fill_kept $record } else { incr fill_added }
}
set fill_removed [dict size $fill_kept]

set masters [dict create]
foreach name $added { dict incr masters [lindex [dict get $cells_after $name] 0] }
puts $file [format "Cells added: %d" [llength $added]]
dict for {master count} $masters { puts $file [format "  %-28s %d" $master $count] }
puts $file [format "Cells resized: %d" [llength $resized]]
foreach name $resized {
    puts $file [format "  %-60s %s to %s" $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]]
}
puts $file [format "Cells moved: %d" [llength $moved]]
foreach name $moved { puts $file "  $name" }
puts $file [format "Cells removed: %d" [llength $removed]]
foreach name $removed { puts $file "  $name [lindex [dict get $cells_before $name] 0]" }
puts $file [format "Fill cells removed %d, placed %d" $fill_removed $fill_added]
puts $file [format "Nets routed again: %d" [llength $rerouted]]
foreach name $rerouted { puts $file "  $name" }
puts $file [format "Router violations: %d" $violations]
if {![llength $rerouted]} { puts $file "Nothing to change: the repairs changed no cell and no net." }
close $file

foreach scene $scenes {
    puts [format "eco: %-11s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $scene \
        [lindex [dict get $timing_before $scene] 0] [lindex [dict get $timing_after $scene] 0] \
        [lindex [dict get $timing_before $scene] 3] [lindex [dict get $timing_after $scene] 3]]
}
