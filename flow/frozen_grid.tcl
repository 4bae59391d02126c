# ==============================================================================
# frozen_grid.tcl : final netlist on the frozen base floorplan and grid
# ==============================================================================

source flow/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set frozen $::env(FROZEN_GRID)

# Final revision's planned share of the rows (design specification, section
# 7.1): its synthesized cell area, 4,830.4 um2, over the 9,051.3 um2 of rows
# of the frozen outline. The figure is fixed here, so that a later change of
# the final revision's logic moves the measured share away from it.
set target_util 0.534

# The fast grade plans its share from its own netlist the same way (design
# specification, speed grade section): 4,982.5 um2 of synthesized cells at
# 833 ps over the same 9,051.3 um2 of rows.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "fast"} {
    set target_util 0.550
}

# ------------------------------------------------------------------------------
# Base components and supplies
# ------------------------------------------------------------------------------

# The base grid DEF without its netlist: only the macros and tap cells are
# kept of its components, and its signal nets are left out, since the base
# cells behind them do not exist here. The DEF reader places only instances
# and nets that exist, so the tap cells and supply nets are created first
# under their base names.
set trimmed $flow_dir/frozen_grid.def
set input  [open $frozen]
set output [open $trimmed w]
set section ""
set kept {}
set taps 0
set statement ""
while {[gets $input line] >= 0} {
    if {$section eq ""} {
        if {[regexp {^COMPONENTS } $line]} { set section components ; continue }
        if {[regexp {^NETS } $line]} { set section nets ; continue }
        puts $output $line
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        if {$section eq "components"} {
            puts $output "COMPONENTS [llength $kept] ;"
            foreach entry $kept { puts $output $entry }
            puts $output "END COMPONENTS"
        }
        set section ""
        continue
    }
    if {$section eq "nets"} continue
    append statement $line "\n"
    if {![string match "*;*" $line]} continue
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master ne "NULL" && ([$master isBlock] || [$master getType] eq "CORE_WELLTAP")} {
            lappend kept [string trimright $statement "\n"]
            if {[$block findInst $name] eq "NULL"} {
                odb::dbInst_create $block $master $name
                incr taps
            }
        }
    }
    set statement ""
}
close $input
close $output

foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $type
    $term setIoType INOUT
}

# ------------------------------------------------------------------------------
# Outline, rows, tracks, pins, macros, keep-outs, taps and grid
# ------------------------------------------------------------------------------

read_def -floorplan_initialize $trimmed

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Every base part must have arrived: macros and taps placed, every port with
# its shape, the grid wired.
set std_area   0.0
set unplaced   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
        $inst setPlacementStatus FIRM
    } else {
        set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {[llength $unplaced] > 0} {
    error "frozen grid: [llength $unplaced] macros or taps unplaced, first [lindex $unplaced 0]"
}
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} { error "frozen grid: port [$term getName] has no pin" }
}
foreach name {VDD VSS} {
    set shapes 0
    foreach wire [[$block findNet $name] getSWires] { incr shapes [llength [$wire getWires]] }
    if {$shapes == 0} { error "frozen grid: $name has no special wiring" }
    puts "frozen grid: $name has $shapes grid shapes"
}
puts "frozen grid: $taps tap cells, [llength [$block getBlockages]] keep-outs, [llength [$block getRows]] rows"

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# The final revision's own settings: the base outline and keep-outs with
# this netlist's cell area, held to its own utilization.
set base_settings [file join [file dirname $frozen] 1_floorplan.json]
set stream [open $base_settings]
set base_text [read $stream]
close $stream
regsub {"target_utilization": [0-9.]+} $base_text [format {"target_utilization": %.3f} $target_util] text
regsub {"std_area_um2": [0-9.]+} $text [format {"std_area_um2": %.3f} $std_area] text
set record [open $flow_dir/1_floorplan.json w]
puts -nonewline $record $text
close $record
puts [format "frozen grid: cells %.1f um2, target %.1f%%" $std_area [expr {100 * $target_util}]]

save_stage 2_grid
