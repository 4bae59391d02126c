# ==============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ==============================================================================

source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold. Both have only QN, so D and QN keep their nets and the chains
# invert. The synchronizer stages stay plain flops: they are the two stages of
# every sync_2ff wrapper, and any flop under an instance named for a
# synchronizer.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} continue
    set name [$inst getName]
    if {[regexp -nocase {sync|u_first_stage$|u_second_stage$} $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped, [llength $kept] kept plain under synchronizers"
foreach name $kept { puts "scan_swap: plain $name" }

save_stage 3_scan_swap
