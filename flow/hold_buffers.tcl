# ==============================================================================
# hold_buffers.tcl : hold buffer chains of one stage database
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]

set stage    $::env(HOLD_STAGE)
set database $::env(HOLD_DATABASE)
set spef     $::env(HOLD_SPEF)
set output   $::env(HOLD_OUTPUT)
set activity [expr {[info exists ::env(HOLD_ACTIVITY)] ? $::env(HOLD_ACTIVITY) : ""}]
file mkdir [file dirname $output]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

# Hold repair names its buffers holdN; registers of the RTL may also be named
# hold, but carry a hierarchy or a suffix.
proc is_hold {inst} { regexp {^hold\d+$} [$inst getName] }
proc master_name {inst} { [$inst getMaster] getName }
proc is_flop {inst} { regexp {^(S?DFF|SDF|ASYNC_DFF)} [master_name $inst] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [master_name $inst] }
proc plain_name {object} { string map {\\ {}} [$object getName] }
proc pin_name {iterm} { return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] }

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# The driver of a net, as an instance pin or an input port
proc net_driver {net} {
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
    }
    return {}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    }
    return {}
}

# Class of a pin behind a chain: scan input, functional D, memory, port or
# other logic
proc pin_class {kind term} {
    if {$kind eq "bterm"} { return port }
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {[[$inst getMaster] isBlock]} { return memory }
    if {[string match SDFH* [master_name $inst]] && $pin eq "SI"} { return scan }
    if {[is_flop $inst] && $pin eq "D"} { return data }
    return other
}

# The flop that launches through plain buffers and inverters into a chain
proc launch_flop {driver} {
    for {set step 0} {$step < 16} {incr step} {
        lassign $driver kind term
        if {$kind ne "iterm"} { return {} }
        set inst [$term getInst]
        if {[is_flop $inst]} { return $inst }
        if {![is_repeater $inst]} { return {} }
        set driver [net_driver [input_net $inst]]
    }
    return {}
}

# First clock gate above a clock net, through the tree's buffers and inverters
proc clock_gate {net} {
    if {[info exists ::gate_of($net)]} { return $::gate_of($net) }
    set gate -
    lassign [net_driver $net] kind term
    if {$kind eq "iterm"} {
        set inst [$term getInst]
        if {[string match ICG* [master_name $inst]]} {
            set gate [plain_name $inst]
        } elseif {[is_repeater $inst]} {
            set gate [clock_gate [input_net $inst]]
        }
    }
    set ::gate_of($net) $gate
}

# Clock arrival at a register clock pin, midway between early and late, in ps
proc clock_arrival {inst} {
    set pin [sta::db_to_sta_pin [clock_iterm $inst]]
    sta::with_output_to_variable text { report_arrival $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold buffers: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# ------------------------------------------------------------------------------
# Power at three loads
# ------------------------------------------------------------------------------

# Typical corner with the typical SPEF and each load's pin activity, as the
# power report. The loads are read one after another into one session, which
# holds only while every file annotates the same pins, so that each read
# replaces all of the one before it.
if {$activity ne ""} {
    set typical_cell_libs [string map {_SS_ _TT_} $cell_libs]
    foreach lib [concat $typical_cell_libs $memory_libs] { read_liberty $lib }
    read_db $database
    set ::clock_tree_built 1
    read_constraints
    read_spef $spef

    set hold_cells [get_cells -regexp {hold[0-9]+}]
    set instances [open [file rootname $output]_instances.tsv w]
    puts $instances [join {load instance internal_w switching_w leakage_w total_w} \t]
    set file [open $output w]
    puts $file [join {load activity annotated_pins standard_cell_w sequential_w combinational_w clock_w
                      hold_buffers hold_internal_w hold_switching_w hold_leakage_w hold_total_w} \t]
    foreach {load saif} $activity {
        sta::with_output_to_variable text { read_saif -scope $::env(POWER_SCOPE) $saif }
        if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
            error "hold buffers: no activity read from $saif"
        }
        if {[info exists first_annotated] && $annotated != $first_annotated} {
            error "hold buffers: $annotated pins annotated from $saif against $first_annotated before it"
        }
        set first_annotated $annotated
        sta::with_output_to_variable text { report_power -digits 6 }
        set cells 0.0
        set groups {}
        foreach group {Sequential Combinational Clock} {
            if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
                error "hold buffers: no $group power at the $load load"
            }
            dict set groups $group $total
            set cells [expr {$cells + $total}]
        }
        sta::with_output_to_variable text { report_power -digits 6 -instances $hold_cells }
        set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
        set count 0
        foreach line [split $text \n] {
            if {![regexp {^\s*(\S+e\S+)\s+(\S+e\S+)\s+(\S+e\S+)\s+(\S+e\S+)\s+(hold\S*)$} $line -> internal switching leakage total name]} continue
            puts $instances [join [list $load $name $internal $switching $leakage $total] \t]
            foreach key {internal switching leakage total} { dict set sums $key [expr {[dict get $sums $key] + [set $key]}] }
            incr count
        }
        if {$count != [llength $hold_cells]} {
            error "hold buffers: power of $count of [llength $hold_cells] buffers at the $load load"
        }
        puts $file [join [list $load [file normalize $saif] $annotated [format %.6e $cells] \
            {*}[lmap group {Sequential Combinational Clock} { format %.6e [dict get $groups $group] }] \
            $count {*}[lmap key {internal switching leakage total} { format %.6e [dict get $sums $key] }]] \t]
        puts "hold buffers: $load [format {%.4f of %.4f mW} [expr {[dict get $sums total] * 1e3}] [expr {$cells * 1e3}]]"
    }
    close $file
    close $instances
    exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# Fast corner (FF, 0.77 V, 0 C), where hold repair placed the buffers, with
# extracted wires when given, else estimates from the global routes or the
# placement
foreach lib [concat $fast_cell_libs $memory_libs] { read_liberty $lib }
read_db $database
set stage_number [scan $stage %d]
set ::clock_tree_built [expr {$stage_number >= 10}]
read_constraints
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set parasitics [file normalize $spef]
} elseif {$stage_number == 11} {
    estimate_parasitics -global_routing
    set parasitics "global routing estimate"
} elseif {$stage_number >= 12} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted in the session"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Design totals and buffers by master
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set cell_total 0.0
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set cell_total [expr {$cell_total + [cell_area $inst]}]
    if {[is_hold $inst]} { lappend holds $inst }
}

set masters {}
set master_area {}
foreach inst $holds {
    dict incr masters [master_name $inst]
    dict set master_area [master_name $inst] [cell_area $inst]
}

set file [open [file rootname $output]_design.tsv w]
puts $file "item\tname\tvalue\tarea_um2"
puts $file "design\tstage\t$stage\t-"
puts $file "design\tdatabase\t[file normalize $database]\t-"
puts $file "design\tparasitics\t$parasitics\t-"
puts $file "design\tcorner\tfast\t-"
puts $file "design\tplaced_cells\t$cells\t[format %.3f $cell_total]"
puts $file "design\thold_buffers\t[llength $holds]\t-"
foreach master [lsort [dict keys $masters]] {
    set count [dict get $masters $master]
    puts $file "master\t$master\t$count\t[format %.3f [expr {$count * [dict get $master_area $master]}]]"
}
close $file

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# A chain starts at a hold buffer that no hold buffer drives and takes in every
# hold buffer behind it. A buffer that fans out to several pins makes one
# chain of a tree, and its row lists each pin it pads.
set file [open $output w]
puts $file [join {chain buffers masters count area_um2 class padded_pins padded_classes hold_slack_ps
                  launch_pin launch_master launch_flop capture_flop launch_leaf capture_leaf
                  launch_gate capture_gate shared launch_arrival_ps capture_arrival_ps arrival_difference_ps} \t]

set chain 0
set chained 0
foreach root $holds {
    set driver [net_driver [input_net $root]]
    lassign $driver kind term
    if {$kind eq "iterm" && [is_hold [$term getInst]]} continue
    incr chain

    set members {}
    set pins {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        lappend members $inst
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            if {[is_hold [$sink getInst]]} {
                lappend queue [$sink getInst]
            } else {
                lappend pins [list iterm $sink]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [list bterm $bterm] }
        }
    }
    incr chained [llength $members]

    # Padded pins. A tree that pads several classes takes the first class of
    # this order, because a pin of other logic is no hold endpoint itself.
    set pin_names {}
    set classes {}
    foreach pin $pins {
        lassign $pin pin_kind pin_term
        lappend pin_names [expr {$pin_kind eq "bterm" ? [plain_name $pin_term] : [pin_name $pin_term]}]
        lappend classes [pin_class $pin_kind $pin_term]
    }
    set class other
    set padded {}
    foreach candidate {scan data memory port other} {
        set index [lsearch $classes $candidate]
        if {$index >= 0} {
            set class $candidate
            set padded [lindex $pins $index]
            break
        }
    }
    if {$padded eq ""} {
        set slack -
    } else {
        lassign $padded pin_kind pin_term
        set sta_pin [expr {$pin_kind eq "bterm" ? [sta::db_to_sta $pin_term] : [sta::db_to_sta_pin $pin_term]}]
        set slack [get_property $sta_pin slack_min]
        if {$slack ne "INF"} { set slack [format %.1f $slack] }
    }

    # Launching pin at the chain's start
    if {$kind eq "iterm"} {
        set launch_pin [pin_name $term]
        set launch_master [master_name [$term getInst]]
    } elseif {$kind eq "bterm"} {
        set launch_pin [plain_name $term]
        set launch_master port
    } else {
        set launch_pin -
        set launch_master -
    }

    # Clocks of the launching and capturing flops, for flop-to-flop chains
    set flops {- - - - - - - - - -}
    set launch [launch_flop $driver]
    if {$class in {scan data} && $launch ne ""} {
        set capture [[lindex $padded 1] getInst]
        set launch_leaf  [[clock_iterm $launch] getNet]
        set capture_leaf [[clock_iterm $capture] getNet]
        set launch_gate  [clock_gate $launch_leaf]
        set capture_gate [clock_gate $capture_leaf]
        if {$launch_leaf eq $capture_leaf} {
            set shared leaf
        } elseif {$launch_gate eq $capture_gate && $launch_gate ne "-"} {
            set shared gate
        } else {
            set shared none
        }
        set launch_time  [clock_arrival $launch]
        set capture_time [clock_arrival $capture]
        set flops [list [plain_name $launch] [plain_name $capture] [plain_name $launch_leaf] [plain_name $capture_leaf] \
            $launch_gate $capture_gate $shared [format %.1f $launch_time] [format %.1f $capture_time] \
            [format %.1f [expr {$capture_time - $launch_time}]]]
    }

    set area 0.0
    foreach inst $members { set area [expr {$area + [cell_area $inst]}] }
    puts $file [join [list $chain [join [lmap inst $members { plain_name $inst }] ,] \
        [join [lmap inst $members { master_name $inst }] ,] [llength $members] [format %.4f $area] \
        $class [join $pin_names ,] [join $classes ,] $slack $launch_pin $launch_master {*}$flops] \t]
}
close $file

if {$chained != [llength $holds]} {
    error "hold buffers: $chained of [llength $holds] buffers in chains; the rest form a loop"
}
puts "hold buffers: $stage [llength $holds] buffers in $chain chains, $cells placed cells, $parasitics"
