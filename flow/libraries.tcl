# ==============================================================================
# libraries.tcl : timing views of one process corner
# ==============================================================================

# Three thresholds of the kit's cells, then the SRAM. An analysis corner is
# named where a session holds more than one.
proc read_corner_libraries {process {corner ""} {sram ""}} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set option {}
    if {$corner ne ""} { set option [list -corner $corner] }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$option $lib_dir/asap7sc7p5t_[format $group $vt $process]
        }
    }
    if {$sram eq ""} { set sram $lib_dir/fakeram_256x64.lib }
    read_liberty {*}$option $sram
}
