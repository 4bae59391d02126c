# ==============================================================================
# libraries.tcl : physical and timing views of the kit and the SRAMs
# ==============================================================================

# The wide-memory derivative adds the 256 x 128 macro to the narrow one
set sram_masters {fakeram_256x64}
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "wide"} {
    lappend sram_masters fakeram_256x128
}

# Technology, the three thresholds' cells and the SRAMs
proc read_physical_views {} {
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
                 asap7sc7p5t_28_SL_1x_220121a.lef} {
        read_lef $lef_dir/$lef
    }
    foreach master $::sram_masters {
        read_lef $lef_dir/$master.lef
    }
}

# Three thresholds of the kit's cells, then the SRAMs. An analysis corner is
# named where a session holds more than one.
proc read_corner_libraries {process {corner ""} {srams ""}} {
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
    if {$srams eq ""} {
        foreach master $::sram_masters { lappend srams $lib_dir/$master.lib }
    }
    foreach sram $srams {
        read_liberty {*}$option $sram
    }
}

# ------------------------------------------------------------------------------
# Recovery of area and leakage
# ------------------------------------------------------------------------------

# The final, fast, wide and square revisions are laid out with the recovery
# of release 1.6 (design specification, section 16); the base and metal
# fix 1 are not, and run every stage as released. The repair and tree
# options that the recovery adds belong to the router, so they come in from
# outside the stage scripts as words of an option list, empty for the base.
proc recovery {} {
    expr {[info exists ::env(RECOVERY)] && $::env(RECOVERY) ne ""}
}

# The final revision, whose tree stage started 19 ps short, also takes the
# setup side of the recovery: repair of failing paths alone in the tree
# stage and a larger setup margin on global routes.
proc setup_recovery {} {
    expr {[info exists ::env(SETUP_RECOVERY)] && $::env(SETUP_RECOVERY) ne ""}
}

proc layout_options {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

