# ==============================================================================
# functional_eco.tcl : reset gating of the drain valids, routed database
# ==============================================================================

# The same change as flow/functional_eco.py makes to the synthesized netlist.
# Each of res_valid, lvl_valid and rec_valid is driven by an inverter through
# its output buffer. The inverter becomes a NOR2 of its old input and the
# synchronized core reset, in its place, under its name. The reset is taken
# from the net of the right polarity whose driver lies nearest, among the first
# two levels of its buffer tree: a deeper net arrives too late for the output
# budget (-111 ps at SS on route_833_3's tree), and the root alone would get
# long wires.

set eco_ports      {res_valid lvl_valid rec_valid}
set eco_reset_flop {u_core_rst_sync.q$_DFF_P_}
set eco_nor        NOR2x1_ASAP7_75t_R
set eco_reset_depth 2

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Nets of the reset tree that carry the reset itself, not its inverse, each
# with its driver's place
proc eco_reset_nets {root depth_limit} {
    set found {}
    set queue [list $root 0 0]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted depth]
        if {[dict exists $seen [$net getName]] || $depth > $depth_limit} continue
        dict set seen [$net getName] 1
        if {!$inverted} {
            set driver [eco_driver $net]
            lappend found $net {*}[[$driver getInst] getLocation]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set next $inverted
            } elseif {[string match INV* $master]} {
                set next [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] $next [expr {$depth + 1}]
                }
            }
        }
    }
    return $found
}

set reset_flop [$block findInst $eco_reset_flop]
if {$reset_flop eq "NULL"} { error "functional eco: no instance $eco_reset_flop" }
set reset_nets [eco_reset_nets [[$reset_flop findITerm QN] getNet] $eco_reset_depth]

foreach port $eco_ports {
    set buffer [[eco_driver [[$block findBTerm $port] getNet]] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "functional eco: $port is driven by [[$buffer getMaster] getName], not by its output buffer"
    }
    set valid_net [[$buffer findITerm A] getNet]
    set inverter  [[eco_driver $valid_net] getInst]
    set master    [[$inverter getMaster] getName]
    if {![string match INV* $master]} {
        error "functional eco: $port comes from $master [$inverter getName], not from an inverter"
    }
    set name       [$inverter getName]
    set input_net  [[$inverter findITerm A] getNet]
    lassign [$inverter getLocation] x y
    set orient     [$inverter getOrient]

    set best {}
    foreach {net net_x net_y} $reset_nets {
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    set reset_net [lindex $best 0]

    delete_instance $name
    make_instance $name $eco_nor
    connect_pin [$input_net getName] $name/A
    connect_pin [$reset_net getName] $name/B
    connect_pin [$valid_net getName] $name/Y
    set nor [$block findInst $name]
    $nor setLocation $x $y
    $nor setOrient $orient
    $nor setPlacementStatus PLACED
    puts [format "functional eco: %s %s -> %s at (%.3f, %.3f), A %s, B %s (%.1f um away), Y %s" \
        $name $master $eco_nor [microns $x] [microns $y] [$input_net getName] [$reset_net getName] \
        [microns [lindex $best 1]] [$valid_net getName]]
}
