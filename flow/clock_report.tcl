# ==============================================================================
# clock_report.tcl : clock latency and skew at the port registers
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
set stage $::env(FLOW_REPORT_STAGE)
read_stage $stage $corners 1

# Extracted wires on the routed stage, estimates before it
file mkdir $results/reports
if {[scan $stage %d] >= 12} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/reports/${stage}_clocks.spef
    foreach corner $corners { read_spef -corner $corner $results/reports/${stage}_clocks.spef }
} else {
    estimate_parasitics -placement
}

# Latency of a rising clock at a register clock pin, midway between early and
# late, in ps
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of the registers that the ports reach, or that reach them, from
# the worst path of each such register
proc port_registers {ports} {
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set count 100000
    set ends [concat \
        [lmap path [find_timing_paths -from $inputs -group_path_count $count -endpoint_path_count 1] { get_property $path endpoint }] \
        [lmap path [find_timing_paths -to $outputs -group_path_count $count -endpoint_path_count 1] { get_property $path startpoint }]]
    set cells {}
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if {![llength $clock_pin]} continue
        dict set cells [get_full_name $cell] [lindex $clock_pin 0]
    }
    dict values $cells
}

set file [open $results/reports/${stage}_clocks.rpt w]
set groups {
    clk      {desc_valid desc_data[*] orig_valid orig_data[*] res_ready lvl_ready rec_ready
              desc_ready orig_ready res_valid res_data[*] lvl_valid lvl_data[*] rec_valid rec_data[*]}
    ring_clk {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}
foreach {clock ports} $groups {
    set pins [port_registers $ports]
    foreach corner $corners {
        set times [lmap pin $pins { clock_arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set off  [expr {max($high - $mean, $mean - $low)}]
        set line [format "port registers: %-8s %-4s %4d registers, latency mean %.1f min %.1f max %.1f ps, skew %.1f ps, largest from mean %.1f ps" \
            $clock $corner [llength $pins] $mean $low $high [expr {$high - $low}] $off]
        puts $line
        puts $file $line
    }
}

# Memory clock pins against the mean of the port registers of clk
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $memory_clock_pins} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set line [format "memory clock: %-36s" [get_full_name $pin]]
        foreach corner $corners { append line [format " %s %.1f ps" $corner [clock_arrival $pin $corner]] }
        puts $line
        puts $file $line
    }
}

close $file
report_clock_skew -clock clk >> $results/reports/${stage}_clocks.rpt
