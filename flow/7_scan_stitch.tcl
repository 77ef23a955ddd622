# ==============================================================================
# 7_scan_stitch.tcl : sixteen scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 6_place_initial

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

# The port that clocks a net, through clock gates, buffers and inverters
proc clock_port {net} {
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan stitch: clock net [$net getName] has no driver" }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $cell"
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { error "scan stitch: [$inst getName] is clocked from $port" }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The flops are split into horizontal bands of equal count, one chain each.
# Each chain runs east along the lower half of its band and back west along
# the upper half, so that both ends lie near the scan pins on the west edge.
proc by_y {a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }
proc by_x {a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }

proc band_order {flops} {
    set flops [lsort -command by_y $flops]
    set half  [expr {[llength $flops] / 2}]
    concat [lsort -command by_x [lrange $flops 0 [expr {$half - 1}]]] \
           [lsort -decreasing -command by_x [lrange $flops $half end]]
}

# A chain's last flop drives the scan output in every mode, so it is never the
# first stage of a synchronizer: such a flop moves back in its chain.
proc fix_chain_end {chain} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        set flop [lindex $chain $i]
        if {![string match $::sync_first_stage [$flop getName]]} {
            return [concat [lreplace $chain $i $i] [list $flop]]
        }
    }
    error "scan stitch: every flop of a chain is a synchronizer's first stage"
}

set core_flops [lsort -command by_y $core_flops]
set count      [llength $core_flops]
set chains     {}
for {set k 0} {$k < $scan_core_chains} {incr k} {
    set first [expr {$k * $count / $scan_core_chains}]
    set last  [expr {($k + 1) * $count / $scan_core_chains - 1}]
    lappend chains [fix_chain_end [band_order [lrange $core_flops $first $last]]]
}
lappend chains [fix_chain_end [band_order $ring_flops]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Cells whose outputs nothing reads any more go, back to the tie cells.
proc remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { remove_dead [$iterm getInst] }
        }
    }
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open $results/scan_chains.rpt w]
puts $report "# chain clock flops first last"
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set previous [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The scan output takes the last flop through a buffer of its own; the
    # constant that synthesis gave the port goes.
    set port_net [[$block findBTerm "$scan_out_port\[$k\]"] getNet]
    set dropped {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend dropped [$iterm getInst]
            $iterm disconnect
        }
    }
    foreach inst $dropped { remove_dead $inst }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[centre [lindex $chain end]]
    $buffer setPlacementStatus PLACED

    set clock [expr {$k == $scan_ring_chain ? "ring_clk" : "clk"}]
    puts $report "$k $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts [format "scan stitch: chain %2d on %-8s %5d flops" $k $clock [llength $chain]]
}
close $report

check_supplies 0
save_stage 7_scan_stitch
