# ==============================================================================
# square_floorplan.tcl : square outline, base pins and SRAM rows
# ==============================================================================

source flow/load.tcl
source flow/plan.tcl
source flow/macro_place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [block_areas] std_area macro_area macros

set ram_master   [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [expr {double([$ram_master getWidth])  / $dbu}]
set macro_height [expr {double([$ram_master getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Keep-outs by the base's rule: the band side and east end of each Gram row
# and both sides of its three channels, and round the weight pair its west
# side, both channel sides and the north and south sides.
set row_length     [expr {3 * (2 * $macro_width + $channel) + 2 * $pair_gap}]
set pair_width     [expr {2 * $macro_width + $channel}]
set gram_keepout   [expr {($row_length + $halo) * $halo + 7 * $halo * $macro_height}]
set weight_keepout [expr {3 * $halo * $macro_height + 2 * ($pair_width + $halo) * $halo}]
set keepout_area   [expr {2 * $gram_keepout + $weight_keepout}]

# Planned share of the rows, from the final revision's netlist on the
# square's rows (design specification, square-outline section). The side
# is frozen at 523 rows and 2,615 sites; clearing it derives the side
# again from the planned share.
set target_util 0.540
set core_side   141.210
if {$core_side eq ""} {
    set core_area [expr {$std_area / $target_util + $macro_area + $keepout_area}]
    set rows      [expr {round(sqrt($core_area) / $row_height)}]
    set core_side [expr {$rows * $row_height}]
}
set rows  [expr {round($core_side / $row_height)}]
set sites [expr {round($core_side / $site_width)}]
if {abs($rows * $row_height - $core_side) > 1e-6 || abs($sites * $site_width - $core_side) > 1e-6} {
    error "floorplan: side $core_side um is not a whole number of rows and sites"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_side}]
set core_y1 [expr {$core_y0 + $core_side}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

set row_area [expr {$core_side * $core_side - $macro_area - $keepout_area}]
puts [format "floorplan: core %d rows by %d sites, %.3f um square, die %.3f um" $rows $sites $core_side $die_x1]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, keep-out %.1f um2, rows %.1f um2" \
    $std_area $macro_area $keepout_area $row_area]
puts [format "floorplan: utilization %.2f%% of the rows, planned %.1f%%" \
    [expr {100 * $std_area / $row_area}] [expr {100 * $target_util}]]

# ------------------------------------------------------------------------------
# Gram rows
# ------------------------------------------------------------------------------

# Bank 0 along the south edge and bank 1 along the north, part 0 at the
# east end. Each macro is turned so that its read outputs lie at the band
# end of its channel and its clock, enables and address at the far end.
set band_low  [expr {$core_y0 + $macro_height + $halo}]
set band_high [expr {$core_y1 - $macro_height - $halo}]

set gram_found   0
set weight_found 0
set weights      {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_bank\D*(\d+)\D+g_group\D*(\d+)\D+g_part\D*(\d+)} $name -> bank group part]} {
        set slot [expr {2 - $part}]
        set x [expr {$core_x0 + $slot * ($pair_width + $pair_gap)}]
        if {$group == 1} {
            set x [expr {$x + $macro_width + $channel}]
        }
        set x [snap $x $site_width]
        if {$bank == 0} {
            set y $core_y0
            set orient [expr {$group == 0 ? "R180" : "MX"}]
            set step 1
        } else {
            set y [expr {$core_y1 - $macro_height}]
            set orient [expr {$group == 0 ? "MY" : "R0"}]
            set step -1
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        on_track $inst $step
        incr gram_found
    } elseif {[regexp {u_weight_store\W.*g_macro\D*(\d+)} $name -> index]} {
        lappend weights [list $index $inst]
        incr weight_found
    } else {
        error "floorplan: macro $name is neither a Gram nor a weight SRAM"
    }
    $inst setPlacementStatus FIRM
}
if {$gram_found != 12 || $weight_found != 2} {
    error "floorplan: found $gram_found Gram and $weight_found weight SRAMs, expected 12 and 2"
}

# ------------------------------------------------------------------------------
# Weight pair
# ------------------------------------------------------------------------------

# A mirrored pair at the band's east end, centred in its height, with the
# update unit west of it. Macro 0 stands west of the channel facing east.
set weight_x1 [expr {floor(($core_x1 - $macro_width) / $site_width) * $site_width}]
set weight_x0 [expr {floor(($weight_x1 - $channel - $macro_width) / $site_width) * $site_width}]
set weight_y  [expr {$core_y0 + round((($band_low + $band_high - $macro_height) / 2 - $core_y0) / $row_height) * $row_height}]
foreach entry $weights {
    lassign $entry index inst
    $inst setPlacementStatus PLACED
    if {$index == 0} {
        place_macro -macro_name [$inst getName] -location [list $weight_x0 $weight_y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $weight_x1 $weight_y] -orientation R0 -exact
    }
    on_track $inst 1
    $inst setPlacementStatus FIRM
}

check_macros $macros
keep_out $macros $halo

set weight_low  [expr {1e9}]
set weight_high [expr {-1e9}]
foreach entry $weights {
    set box [[lindex $entry 1] getBBox]
    set weight_low  [expr {min($weight_low,  [$box yMin] / double($dbu))}]
    set weight_high [expr {max($weight_high, [$box yMax] / double($dbu))}]
}
set field_x0 [expr {$core_x0 + $row_length + $halo}]
puts [format "floorplan: band %.2f to %.2f um, weight pair %.2f to %.2f um, corridors %.2f and %.2f um, east fields %.2f um wide" \
    $band_low $band_high $weight_low $weight_high \
    [expr {$weight_low - $halo - $band_low}] [expr {$band_high - $weight_high - $halo}] [expr {$core_x1 - $field_x0}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The base's pins, one box each, in the order of the ports
set base_pins {}
set stream [open $::env(PIN_RECORD)]
while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
        die  { lassign [lrange $line 1 end] base_x0 base_y0 base_x1 base_y1 }
        core { }
        pin  { lappend base_pins [lrange $line 1 end] }
        default { error "floorplan: unparsed pin record line '$line'" }
    }
}
close $stream
if {[llength $base_pins] == 0} { error "floorplan: no pins in $::env(PIN_RECORD)" }

# Edge, place along it, layer and box size of each base pin
set edges [dict create west {} east {} north {} south {}]
foreach entry $base_pins {
    lassign $entry name status layer x0 y0 x1 y1
    if {$x0 <= $base_x0} {
        set edge west ; set place [expr {($y0 + $y1) / 2.0}]
    } elseif {$x1 >= $base_x1} {
        set edge east ; set place [expr {($y0 + $y1) / 2.0}]
    } elseif {$y1 >= $base_y1} {
        set edge north ; set place [expr {($x0 + $x1) / 2.0}]
    } else {
        set edge south ; set place [expr {($x0 + $x1) / 2.0}]
    }
    dict lappend edges $edge [list $place $name $status $layer \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}
if {[llength [dict get $edges south]] > 0} { error "floorplan: the base has pins on the south edge" }

# Pins first to last of an edge spread evenly over the span low to high
proc spread {pins first last low high} {
    set count [expr {$last - $first + 1}]
    set step  [expr {($high - $low) / $count}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [list [expr {$low + ($index + 0.5) * $step}] {*}[lrange [lindex $pins [expr {$first + $index}]] 1 end]]
    }
    return $places
}

proc first_on {pins layer} {
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[lindex $pins $index 3] eq $layer} { return $index }
    }
    error "floorplan: no $layer pin on the edge"
}

proc last_on {pins layer} {
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $pins $index 3] eq $layer} { return $index }
    }
    error "floorplan: no $layer pin on the edge"
}

set margin 0.3

# West: the base's run of M4 pins goes into the band, where the Gram rows
# leave M4 free, and the M6 pins before and after it face the macro rows.
set west [lsort -real -index 0 [dict get $edges west]]
set first [first_on $west M4]
set last  [last_on $west M4]
set west_places [concat \
    [spread $west 0 [expr {$first - 1}] $core_y0 [expr {$band_low - $margin}]] \
    [spread $west $first $last [expr {$band_low + $margin}] [expr {$band_high - $margin}]] \
    [spread $west [expr {$last + 1}] [expr {[llength $west] - 1}] [expr {$band_high + $margin}] $core_y1]]

# East: the weight pair's M4 obstruction fills the middle of the edge, so
# the pins split into two runs beside the east fields, the M4 run halved
# between them.
set east [lsort -real -index 0 [dict get $edges east]]
set first [first_on $east M4]
set last  [last_on $east M4]
set split [expr {($first + $last + 1) / 2}]
set east_places [concat \
    [spread $east 0 [expr {$split - 1}] $core_y0 [expr {$weight_low - $halo - $margin}]] \
    [spread $east $split [expr {[llength $east] - 1}] [expr {$weight_high + $halo + $margin}] $core_y1]]

# North: the base order from the clock pins on, over the part 0 pair and
# the north-east field. The clock pins keep their base spacing.
set north [lsort -real -index 0 [dict get $edges north]]
set north_start 85.0
set clock_step [expr {([lindex $north 1 0] - [lindex $north 0 0]) / double($dbu)}]
set north_places [list \
    [list $north_start {*}[lrange [lindex $north 0] 1 end]] \
    [list [expr {$north_start + $clock_step}] {*}[lrange [lindex $north 1] 1 end]]]
set north_places [concat $north_places \
    [spread $north 2 [expr {[llength $north] - 1}] [expr {$north_start + 2 * $clock_step}] [expr {$core_x1 - $margin}]]]

foreach {edge places} [list west $west_places east $east_places north $north_places] {
    foreach entry $places {
        lassign $entry place name status layer width height
        switch $edge {
            west  { set location [list 0 $place] ; set size [list $width $height] }
            east  { set location [list $die_x1 $place] ; set size [list $width $height] }
            north { set location [list $place $die_y1] ; set size [list $width $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        [lindex [[$block findBTerm $name] getBPins] 0] setPlacementStatus $status
    }
}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$term getBPins]] == 0} { error "floorplan: port [$term getName] has no base pin" }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $flow_dir/1_floorplan.json w]
puts $record [format {{
  "macro_plan": "square",
  "target_utilization": %.3f,
  "std_area_um2": %.3f,
  "macro_area_um2": %.3f,
  "keepout_area_um2": %.3f,
  "core": [%.3f, %.3f, %.3f, %.3f],
  "halo_um": %.3f,
  "channel_um": %.3f,
  "band": [%.3f, %.3f],
  "weight_pair": [%.3f, %.3f, %.3f, %.3f],
  "east_fields_x": %.3f
}} $target_util $std_area $macro_area $keepout_area $core_x0 $core_y0 $core_x1 $core_y1 \
   $halo $channel $band_low $band_high $weight_x0 $weight_low [expr {$weight_x1 + $macro_width}] $weight_high $field_x0]
close $record

save_stage 1_floorplan
