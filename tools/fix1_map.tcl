# ==============================================================================
# fix1_map.tcl : gatesyn mapping of the fix 1 patch onto spare kinds
# ==============================================================================

set patch_dir $env(PATCH_DIR)
set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The spares are RVT cells, so only RVT is read, at the slow corner.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz     \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz     \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]

# Only the gate kinds of the spare clusters. The mapping needs a buffer to
# be usable, so BUFx2 stays free as well.
set_dont_use *
unset_dont_use {
    NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
    BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
}
set_port_buffer -none

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

read_verilog $patch_dir/patch.v
link_design fix1_patch
read_sdc $patch_dir/patch.sdc

synthesize -effort high -goal speed
write_netlist -flat $patch_dir/mapped.v
report_cell_usage                        > $patch_dir/mapped_cells.rpt
report_checks -path_delay max -group_path_count 5 > $patch_dir/mapped_paths.rpt
