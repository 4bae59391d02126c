# ==============================================================================
# wide_floorplan.tcl : wide-memory derivative on the base outline and pins
# ==============================================================================

source flow/load.tcl
source flow/plan.tcl
source flow/macro_place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Derivative's planned share of the rows (design specification, derivative
# section): its synthesized cell area over the rows that the base outline
# keeps beside the wide macro row. Fixed here, so that a later change of
# the logic moves the measured share away from it.
set target_util 0.530

# ------------------------------------------------------------------------------
# Base outline and pins
# ------------------------------------------------------------------------------

set pins {}
set stream [open $::env(PIN_RECORD)]
while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
        die  { lassign [lrange $line 1 end] die_x0 die_y0 die_x1 die_y1 }
        core { lassign [lrange $line 1 end] core_x0 core_y0 core_x1 core_y1 }
        pin  { lappend pins [lrange $line 1 end] }
        default { error "floorplan: unparsed pin record line '$line'" }
    }
}
close $stream
if {[llength $pins] == 0} { error "floorplan: no pins in $::env(PIN_RECORD)" }

initialize_floorplan \
    -die_area  [list [expr {$die_x0 / double($dbu)}] [expr {$die_y0 / double($dbu)}] \
                     [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
    -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                     [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
if {[$core xMin] != $core_x0 || [$core yMin] != $core_y0 || [$core xMax] != $core_x1 || [$core yMax] != $core_y1} {
    error "floorplan: core [$core xMin] [$core yMin] [$core xMax] [$core yMax] differs from the base's"
}

# Pin boxes as the base has them, layer, place and status
foreach entry $pins {
    lassign $entry name status layer x0 y0 x1 y1
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: base port $name is no port of this netlist" }
    if {[llength [$term getBPins]] == 0} {
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus $status
    } else {
        set pin [lindex [$term getBPins] 0]
    }
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$term getBPins]] == 0} { error "floorplan: port [$term getName] has no base pin" }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

lassign [block_areas] std_area macro_area macros

set wide_master [[ord::get_db] findMaster fakeram_256x128]
set wide_width  [expr {double([$wide_master getWidth])  / $dbu}]
set wide_height [expr {double([$wide_master getHeight]) / $dbu}]
set x0 [expr {$core_x0 / double($dbu)}]
set y0 [expr {$core_y0 / double($dbu)}]

# One row along the south edge: part p of both banks in a mirrored pair
# around a pin channel, part 0 at the east end beside lane 0 and the update
# unit. Bank 0 faces east and bank 1 west across the channel, and both are
# flipped so that the read outputs face the band and the clock, enables and
# address lie at the south end of the channel.
set gram_found   0
set weight_found 0
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_bank\D*(\d+)\D+g_part\D*(\d+)} $name -> bank part]} {
        set slot [expr {2 - $part}]
        set x [expr {$x0 + $slot * (2 * $wide_width + $channel + $pair_gap)}]
        if {$bank == 1} {
            set x [expr {$x + $wide_width + $channel}]
        }
        set orient [expr {$bank == 0 ? "R180" : "MX"}]
        place_macro -macro_name $name -location [list [snap $x $site_width] $y0] -orientation $orient -exact
        on_track $inst 1
        incr gram_found
    } elseif {[regexp {u_weight_store\W.*g_macro\D*(\d+)} $name -> index]} {
        place_weight $inst $index
        incr weight_found
    } else {
        error "floorplan: macro $name is neither a Gram nor a weight SRAM"
    }
    $inst setPlacementStatus FIRM
}
if {$gram_found != 6 || $weight_found != 2} {
    error "floorplan: found $gram_found Gram and $weight_found weight SRAMs, expected 6 and 2"
}

check_macros $macros
keep_out $macros $halo

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# Keep-outs as the base counts them: the row's band side and east end, both
# sides of each channel, and the west and band sides of each weight macro
set weight_master  [[ord::get_db] findMaster fakeram_256x64]
set weight_width   [expr {double([$weight_master getWidth])  / $dbu}]
set weight_height  [expr {double([$weight_master getHeight]) / $dbu}]
set row_length     [expr {3 * (2 * $wide_width + $channel) + 2 * $pair_gap}]
set gram_keepout   [expr {($row_length + $halo) * $halo + 7 * $halo * $wide_height}]
set weight_keepout [expr {$halo * $weight_height + ($weight_width + $halo) * $halo}]
set keepout_area   [expr {$gram_keepout + 2 * $weight_keepout}]
set core_area      [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
set row_area       [expr {$core_area - $macro_area - $keepout_area}]
set band_low       [expr {$y0 + $wide_height + $halo}]
set band_high      [expr {$core_y1 / double($dbu)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, keep-out %.1f um2, rows about %.1f um2" \
    $std_area $macro_area $keepout_area $row_area]
puts [format "floorplan: utilization %.1f%% of the rows, planned %.1f%%" \
    [expr {100 * $std_area / $row_area}] [expr {100 * $target_util}]]

set record [open $flow_dir/1_floorplan.json w]
puts $record [format {{
  "macro_plan": "wide",
  "target_utilization": %.3f,
  "std_area_um2": %.3f,
  "macro_area_um2": %.3f,
  "keepout_area_um2": %.3f,
  "core": [%.3f, %.3f, %.3f, %.3f],
  "halo_um": %.3f,
  "channel_um": %.3f,
  "band": [%.3f, %.3f]
}} $target_util $std_area $macro_area $keepout_area $x0 $y0 [expr {$core_x1 / double($dbu)}] $band_high \
   $halo $channel $band_low $band_high]
close $record

save_stage 1_floorplan
