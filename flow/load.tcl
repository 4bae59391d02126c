# ==============================================================================
# load.tcl : libraries and parasitics shared by the layout stages
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Slow corner timing views
# ------------------------------------------------------------------------------

source flow/libraries.tcl
read_corner_libraries SS

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------

# The floorplan starts from the netlist, every later stage from the database
# of the stage before.
if {[info exists ::env(STAGE_INPUT)] && [file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_physical_views
    read_verilog $::env(STAGE_INPUT)
    link_design mdet
}

source $platform_dir/setRC.tcl

# Repair uses no cell without a scan twin and none of the weak fractional
# sizes, which crowd pin access; the HB hold buffers stay free.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQN* *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* INVxp67_ASAP7*}
set func_sdc $::env(FUNC_SDC)
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Stage output
# ------------------------------------------------------------------------------

# New cells get their supplies before a stage is saved, and a supply pin
# that stays unconnected stops the flow.
proc save_stage {name} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr open
            }
        }
    }
    if {$open > 0} { error "supply: $open supply pins unconnected" }
    write_db     $::flow_dir/$name.odb
    write_def    $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
}
