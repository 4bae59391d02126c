# ==============================================================================
# eqcheck_netlist.tcl : netlist copy without the scan outputs
# ==============================================================================

# A database is read as it is; a netlist needs the physical views to link.
if {[file extension $::env(NETLIST_IN)] eq ".odb"} {
    read_db $::env(NETLIST_IN)
} else {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
                 asap7sc7p5t_28_SL_1x_220121a.lef} {
        read_lef $lef_dir/$lef
    }
    set sram_masters fakeram_256x64
    if {[info exists ::env(SRAM_MASTERS)]} { set sram_masters $::env(SRAM_MASTERS) }
    foreach master $sram_masters {
        read_lef $lef_dir/$master.lef
    }
    read_verilog $::env(NETLIST_IN)
    link_design mdet
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        # The tie cells that held the outputs low in the RTL go with them
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
        }
    }
}
write_verilog $::env(NETLIST_COPY)
