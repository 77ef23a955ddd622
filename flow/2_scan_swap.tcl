# ==============================================================================
# 2_scan_swap.tcl : every flop becomes its SDFH scan twin
# ==============================================================================

source [file join [file dirname [info script]] procs.tcl]
read_stage 1_floorplan

# DFFHQNxN becomes SDFHxN of the same threshold flavour. Both store D and drive
# QN, so every functional net keeps its polarity. The scan input stays open until
# the chains are stitched after the first placement, and the scan enable goes to
# the port until the placement buffers it.
set block       [ord::get_db_block]
set scan_enable [$block findNet $scan_enable]
set swapped     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([RL])$} [$master getName] -> size vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${vt}]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# No other flop may remain.
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        error "scan swap: [$inst getName] ($cell) has no scan twin"
    }
}
puts "scan swap: $swapped flops"

check_supplies 0
save_stage 2_scan_swap
