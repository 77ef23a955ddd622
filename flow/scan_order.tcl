# ==============================================================================
# scan_order.tcl : scan chains ordered along the clock tree
# ==============================================================================

# Sourced by 10_cts.tcl once the trees are built and the clocks propagated.
# The chains are stitched again from scratch: each takes whole leaves of the
# tree where it can, and steps from one leaf to the next only where the next
# one's clock arrives no later than this margin after the last one's, at the
# fast corner, unless no leaf near enough allows it.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree above each register
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# First clock gate above a clock net, or the clock port where there is none
proc clock_gate_of {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { error "scan order: clock net [$net getName] has no driver" }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} { return [$driver getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            error "scan order: clock net [$net getName] is driven by $cell"
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Rising clock arrival at a pin at the fast corner, midway between early and
# late, in ps
proc fast_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -scene fast $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan order: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of_bterm {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Chains as stitched, and the leaves of their flops
# ------------------------------------------------------------------------------

# A chain runs from its scan input through buffers and inverters to the SI of
# its first flop, then from each flop's QN to the next SI, and from the last
# one to its scan output.
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
            return [list flop [$iterm getInst] $net]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { return [list end "" $net] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set next [output_net $inst]
        if {$next eq "NULL"} continue
        set found [scan_successor $next]
        if {$found ne ""} { return $found }
    }
    return ""
}

set chain_count [expr {$scan_core_chains + 1}]
set old_chains {}
set head_nets  {}
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
    set chain {}
    set first 1
    while {1} {
        set found [scan_successor $net]
        if {$found eq ""} { error "scan order: chain $k breaks after [llength $chain] flops" }
        lassign $found kind inst via
        if {$first} { lappend head_nets $via; set first 0 }
        if {$kind eq "end"} break
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend old_chains $chain
}

# Leaves: the net at each flop's clock pin, with its gate, centre and arrival
set leaf_flops [dict create]
foreach chain $old_chains {
    foreach flop $chain {
        dict lappend leaf_flops [[[$flop findITerm CLK] getNet] getName] $flop
    }
}
set leaf_arrival [dict create]
set leaf_gate    [dict create]
dict for {leaf flops} $leaf_flops {
    set flop [lindex $flops 0]
    dict set leaf_arrival $leaf [fast_arrival [$flop getName]/CLK]
    dict set leaf_gate    $leaf [clock_gate_of [$block findNet $leaf]]
}
puts [format "scan order: %d leaves, %d gates" [dict size $leaf_flops] \
    [llength [lsort -unique [dict values $leaf_gate]]]]

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

# The core flops are cut into chains of equal length in order of their leaves'
# heights, so that a chain holds whole leaves but at its two ends.
proc leaf_centre {flops} {
    set x 0
    set y 0
    foreach flop $flops { lassign [centre $flop] fx fy; incr x $fx; incr y $fy }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

set leaf_centres [dict create]
dict for {leaf flops} $leaf_flops { dict set leaf_centres $leaf [leaf_centre $flops] }

proc by_height {a b} {
    expr {[lindex [dict get $::leaf_centres $a] 1] - [lindex [dict get $::leaf_centres $b] 1]}
}

set core_flops {}
foreach chain [lrange $old_chains 0 [expr {$scan_core_chains - 1}]] { lappend core_flops {*}$chain }
set core_leaves [lsort -unique [lmap flop $core_flops { [[$flop findITerm CLK] getNet] getName }]]
set ring_flops  [lindex $old_chains $scan_ring_chain]

set ordered {}
foreach leaf [lsort -command by_height $core_leaves] {
    lappend ordered {*}[lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} [dict get $leaf_flops $leaf]]
}
set count [llength $ordered]
set members {}
for {set k 0} {$k < $scan_core_chains} {incr k} {
    lappend members [lrange $ordered [expr {$k * $count / $scan_core_chains}] [expr {($k + 1) * $count / $scan_core_chains - 1}]]
}
lappend members $ring_flops

# ------------------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------------------

# The leaves of a chain run east along its lower half and back west along its
# upper half, so that both ends lie near the scan pins on the west edge. From
# each leaf the chain takes, among the next few of that order, the nearest one
# whose clock arrives no later than the margin after the last one's, and any
# nearest one only if none does.
set order_window 6

proc order_chain {flops} {
    set pieces [dict create]
    foreach flop $flops { dict lappend pieces [[[$flop findITerm CLK] getNet] getName] $flop }
    set centres [dict create]
    dict for {leaf piece} $pieces { dict set centres $leaf [leaf_centre $piece] }
    set heights [lsort -integer [lmap flop $flops { lindex [centre $flop] 1 }]]
    set middle  [lindex $heights [expr {[llength $heights] / 2}]]
    set lower {}
    set upper {}
    dict for {leaf point} $centres {
        if {[lindex $point 1] < $middle} { lappend lower [list $leaf {*}$point] } else { lappend upper [list $leaf {*}$point] }
    }
    set queue [lmap item [concat [lsort -integer -index 1 $lower] [lsort -integer -decreasing -index 1 $upper]] { lindex $item 0 }]

    set path [list [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    while {[llength $queue]} {
        set last [lindex $path end]
        set best ""
        set best_cost ""
        foreach leaf [lrange $queue 0 [expr {$::order_window - 1}]] {
            set cost [distance [dict get $centres $last] [dict get $centres $leaf]]
            if {[dict get $::leaf_arrival $leaf] - [dict get $::leaf_arrival $last] > $::scan_branch_skew} {
                set cost [expr {$cost + 1.0e9}]
            }
            if {$best eq "" || $cost < $best_cost} { set best $leaf; set best_cost $cost }
        }
        lappend path $best
        set index [lsearch -exact $queue $best]
        set queue [lreplace $queue $index $index]
    }

    # Within a leaf the chain goes from each flop to the nearest one left,
    # starting from the flop nearest the last one of the leaf before.
    set chain {}
    set point [dict get $centres [lindex $path 0]]
    foreach leaf $path {
        set left [lmap flop [dict get $pieces $leaf] { list $flop {*}[centre $flop] }]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            for {set i 0} {$i < [llength $left]} {incr i} {
                set gap [distance $point [lrange [lindex $left $i] 1 2]]
                if {$best_distance eq "" || $gap < $best_distance} { set best $i; set best_distance $gap }
            }
            set item [lindex $left $best]
            lappend chain [lindex $item 0]
            set point [lrange $item 1 2]
            set left [lreplace $left $best $best]
        }
    }
    return $chain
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
    error "scan order: every flop of a chain is a synchronizer's first stage"
}

set new_chains [lmap flops $members { fix_chain_end [order_chain $flops] }]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Cells whose outputs nothing reads any more go, and then their drivers if
# those feed nothing else.
proc remove_dead {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [is_scan_flop $inst]} return
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} return
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne ""} { lappend drivers [$driver getName] }
        }
        lappend ::loose_nets [$net getName]
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr ::removed_cells
    foreach driver [lsort -unique $drivers] { remove_dead $driver }
}

proc chain_wire {chain head tail} {
    set total 0
    set previous $head
    foreach flop $chain {
        set point [centre $flop]
        set total [expr {$total + [distance $previous $point]}]
        set previous $point
    }
    expr {$total + [distance $previous $tail]}
}

set old_si_nets {}
foreach chain $old_chains {
    foreach flop $chain {
        set iterm [$flop findITerm SI]
        lappend old_si_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
}

file mkdir $results/reports
set report [open $results/scan_chains.rpt w]
puts $report "# chain clock flops first last"
set order_report [open $results/reports/10_cts_scan_order.rpt w]
puts $order_report [format "%-5s %-8s %6s %7s %7s %7s %11s %11s %9s" \
    chain clock flops leaves gates late wire_before wire_after worst_ps]
set totals {0 0 0 0 0.0 0.0}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $new_chains $k]
    set previous [lindex $head_nets $k]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The cell that drives the scan output takes the new last flop; the cells
    # between it and the old last flop go below if nothing else reads them.
    set buffer [net_driver [[$block findBTerm "$scan_out_port\[$k\]"] getNet]]
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "scan order: $scan_out_port\[$k\] is not driven by a buffer"
    }
    lappend old_si_nets [[[$buffer findITerm A] getNet] getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous

    # Steps from one leaf or gate to another, and those whose next clock
    # arrives later than the margin allows
    set leaves 0
    set gates  0
    set late   0
    set worst  -1.0e9
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set from [[[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet] getName]
        set to   [[[[lindex $chain $i] findITerm CLK] getNet] getName]
        if {$from eq $to} continue
        incr leaves
        if {[dict get $leaf_gate $from] ne [dict get $leaf_gate $to]} { incr gates }
        set step [expr {[dict get $leaf_arrival $to] - [dict get $leaf_arrival $from]}]
        if {$step > $scan_branch_skew} { incr late }
        set worst [expr {max($worst, $step)}]
    }
    set pin_point  [centre_of_bterm "$scan_in_port\[$k\]"]
    set tail_point [centre_of_bterm "$scan_out_port\[$k\]"]
    set before [microns [chain_wire [lindex $old_chains $k] $pin_point $tail_point]]
    set after  [microns [chain_wire $chain $pin_point $tail_point]]
    set clock [expr {$k == $scan_ring_chain ? "ring_clk" : "clk"}]
    puts $report "$k $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts $order_report [format "%-5d %-8s %6d %7d %7d %7d %11.1f %11.1f %9.1f" \
        $k $clock [llength $chain] $leaves $gates $late $before $after $worst]
    lassign $totals all_leaves all_gates all_late all_flops wire_before wire_after
    set totals [list [expr {$all_leaves + $leaves}] [expr {$all_gates + $gates}] [expr {$all_late + $late}] \
        [expr {$all_flops + [llength $chain]}] [expr {$wire_before + $before}] [expr {$wire_after + $after}]]
}
lassign $totals all_leaves all_gates all_late all_flops wire_before wire_after
puts $order_report [format "%-5s %-8s %6d %7d %7d %7d %11.1f %11.1f" \
    total "" $all_flops $all_leaves $all_gates $all_late $wire_before $wire_after]
close $order_report
close $report
puts [format "scan order: %d flops, %d leaf steps, %d gate steps, %d later than %.0f ps, wire %.0f um before, %.0f um after" \
    $all_flops $all_leaves $all_gates $all_late $scan_branch_skew $wire_before $wire_after]

# Buffers and inverters that only fed the old order go, and nets left with
# no pin.
set removed_cells 0
set loose_nets    {}
foreach name [lsort -unique $old_si_nets] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
    set driver [net_driver $net]
    if {$driver ne ""} { remove_dead [$driver getName] }
    lappend loose_nets $name
}
set removed_nets 0
foreach name [lsort -unique $loose_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "scan order: $removed_cells cells and $removed_nets nets that fed only the old order removed"
