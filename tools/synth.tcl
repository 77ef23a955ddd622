# ==============================================================================
# synth.tcl : gatesyn script, RTL to LVT and RVT gates
# ==============================================================================
#
# Run by tools/tools.mk as: gatesyn tools/synth.tcl
# Settings come from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES,
# SYNTH_SDC, SYNTH_PERIOD, SYNTH_OUT, SYNTH_THREADS and PLATFORM_DIR.

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner, RVT and LVT. SLVT is left to timing repair in the layout. The
# first file sets the units (ps, fF); the memories come last.
set cell_libs {}
foreach vt {RVT LVT} {
    lappend cell_libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set memory_libs [list \
    $nldm/fakeram_256x128.lib \
    $nldm/fakeregfile_64x64.lib \
    $nldm/fakeram7_128x64.lib]
read_liberty {*}$cell_libs {*}$memory_libs

# Cell and macro sizes, and the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeram7_128x64.lef

# Barred cells
#   DFFHQx4      the only flop with Q, which has no scan twin
#   SDF*         scan flops come in the layout, swapped from DFFHQN
#   DFFL*, DFFASR*, DHL*, DLL*   no falling-edge flop, asynchronous reset or latch
#   *x1p*, *xp*  the platform's smallest sizes, which crowd the pins
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DFFL*_ASAP7_75t_*
              DFFASR*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names, values and polarity, so that the sign-off check
# against the RTL can pair them and the scan swap keeps each flop's meaning.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set include_args {}
foreach dir $env(SYNTH_INCLUDES) { lappend include_args -include $dir }
read_rtl -top $top {*}$include_args {*}$env(SYNTH_FILES)

# The constraints read the port budget procedures of the sign-off command, and
# take the clock period that synthesis maps for from SYNTH_PERIOD.
set synthesis_period $env(SYNTH_PERIOD)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival, so the
# ports are timed from the edge at the registers here, not from the clock port.
set_clock_latency 0 [all_clocks]

# Every clock gate of the RTL stays, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

report_results                     > $out/results.rpt
report_cell_usage -flat            > $out/cells.rpt
report_estimate -path_count 4      > $out/estimate.rpt
report_checks -path_count 20       > $out/paths.rpt
report_memories                    > $out/memories.rpt
report_self_check                  > $out/self_check.rpt
report_results
