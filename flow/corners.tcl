# ==============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Hold is repaired at the fast corner and setup at the slow one, so both are
# loaded in one session.
define_corners slow fast

# Each SRAM has one view. The fast corner reads a run-time copy under
# another library name, since a second read of the same library is refused.
source flow/libraries.tcl
set lib_dir $platform_dir/lib/NLDM
set sram_libs {}
set sram_fast_libs {}
foreach master $sram_masters {
    set source [open $lib_dir/$master.lib r]
    set text [read $source]
    close $source
    regsub "library\\s*\\(\\s*$master\\s*\\)" $text "library (${master}_fast)" text
    set copy [open $flow_dir/${master}_fast.lib w]
    puts -nonewline $copy $text
    close $copy
    lappend sram_libs $lib_dir/$master.lib
    lappend sram_fast_libs $flow_dir/${master}_fast.lib
}

# The fast RVT library of simple gates lacks some XOR and XNOR arcs of the
# slow one, which the timer passes by at the fast corner (STA-1122, at the
# first timing update). That one warning is held back for the whole session.
suppress_message STA 1122
read_corner_libraries SS slow $sram_libs
read_corner_libraries FF fast $sram_fast_libs

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
source $platform_dir/setRC.tcl

# Clock nets are routed on M4 to M7 (set_routing_layers below and in every
# stage). Their wire estimate takes M5's, whose resistance is about a third
# of the platform's clock estimate.
set_wire_rc -clock -layer M5

set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQN* *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* INVxp67_ASAP7*}

set func_sdc $::env(FUNC_SDC)
# Every stage after the tree reads the constraints with propagated clocks.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 1 }
read_sdc $func_sdc

set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Stage output
# ------------------------------------------------------------------------------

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
    write_db      $::flow_dir/$name.odb
    write_def     $::flow_dir/$name.def
    # Fill and taps carry no logic and have no simulation models.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach cell [$library getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$cell getName]]} { lappend physical [$cell getName] }
        }
    }
    write_verilog -remove_cells $physical $::flow_dir/$name.v
}

# Threshold share by count, taps and fill left out
proc report_threshold_share {file} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^TAPCELL|^FILL|^DECAP} $name]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
    }
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set record [open $file w]
    dict for {vt count} $counts {
        puts $record [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    puts $record [format "all %7d" $total]
    close $record
}

# Slack at both corners, and the tree
proc report_stage {prefix} {
    set record $::flow_dir/${prefix}_slack.rpt
    report_worst_slack -max  > $record
    report_tns -max         >> $record
    report_worst_slack -min >> $record
    report_tns -min         >> $record
    foreach corner {slow fast} {
        puts_to $record "corner $corner"
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 >> $record
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $record
    report_design_area >> $record
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $::flow_dir/${prefix}_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 > $::flow_dir/${prefix}_hold.rpt
    file delete -force $::flow_dir/${prefix}_skew.rpt
    foreach corner {slow fast} {
        report_clock_latency -corner $corner >> $::flow_dir/${prefix}_skew.rpt
        report_clock_skew -corner $corner    >> $::flow_dir/${prefix}_skew.rpt
    }
    report_threshold_share $::flow_dir/${prefix}_cells.txt
}

# Extracted wires reach the timer only through a SPEF file, read for each
# corner.
proc load_extraction {file} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $file
    read_spef -corner slow $file
    read_spef -corner fast $file
}

# The scan enable is held by case analysis in both modes, so repair leaves
# its buffer tree alone, while sign-off still limits its slew. Repair runs
# with the case analysis lifted and the constraints are read again after.
proc repair_scan_enable {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    read_sdc $::func_sdc
}

proc puts_to {file text} {
    set record [open $file a]
    puts $record $text
    close $record
}
