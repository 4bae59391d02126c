# ==============================================================================
# synth.tcl : gatesyn synthesis of mdet at the slow corner
# ==============================================================================

set top        mdet
set out_dir    $env(SYNTH_DIR)
set file_list  $env(SYNTH_FILE_LIST)
set sdc_file   $env(SYNTH_SDC)
set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT comes first because the first library sets the units (ps, fF); the
# fakeram views are in ns and pF, so they are read last.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz     \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz     \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_masters fakeram_256x64
if {[info exists env(SRAM_MASTERS)]} { set sram_masters $env(SRAM_MASTERS) }
foreach master $sram_masters {
    lappend libraries $lib_dir/$master.lib
}
read_liberty $libraries

# Barred cells
# DFFHQx4, DFFLQx4, DFFASRHQNx1 and the latches have no scan twin. SDF* and
# ICG* are placed by the scan swap and the RTL wrappers only. The fractional
# drive strengths are barred as in the platform, for pin access.
set dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
    SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set list_file [open $file_list r]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n axil_rst_n}
read_rtl -top $top $rtl_files
link_design $top

read_sdc -read_dir $env(SIGNOFF_DIR) $sdc_file

# Instantiated clock gates stay as written, also where one is always enabled.
set clock_gates {}
foreach pin [get_pins -hierarchical */GCLK] {
    lappend clock_gates [$pin instance]
}
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] instantiated clock gates kept"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

report_results                                  > $out_dir/results.rpt
report_cell_usage                               > $out_dir/cells.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $out_dir/paths.rpt
