# ==============================================================================
# floorplan.tcl : outline, SRAM placement and pins of mdet
# ==============================================================================

source flow/load.tcl
source flow/macro_place.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

lassign [block_areas] std_area macro_area macros

set ram_master   [[ord::get_db] findMaster fakeram_256x64]
set macro_width  [expr {double([$ram_master getWidth])  / $dbu}]
set macro_height [expr {double([$ram_master getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

source flow/plan.tcl

# Each macro row is three mirrored pairs, back to back, flush with the west,
# north or south core edge. The keep-out is the row's band side, both sides of
# each pin channel and the row's east end, plus the west and band sides of
# each weight macro. Utilization is cell area over the core less macros and
# keep-outs, which is the area of the rows that remain.
set row_length [expr {3 * (2 * $macro_width + $channel) + 2 * $pair_gap}]
set gram_keepout   [expr {($row_length + $halo) * $halo + 7 * $halo * $macro_height}]
set weight_keepout [expr {$halo * $macro_height + ($macro_width + $halo) * $halo}]
set keepout_area   [expr {2 * $gram_keepout + 2 * $weight_keepout}]
set core_area      [expr {$std_area / $target_util + $macro_area + $keepout_area}]

# Outline frozen at RTL freeze from the base netlist: 4,577.9 um2 of cells at
# 51% over the core less macros and keep-outs gives 19,853.9 um2, which at
# 3:2 rounds up to 427 rows and 3,203 sites. Clearing both values derives a
# trial outline from the netlist again.
set core_width  172.962
set core_height 115.290
if {$core_width eq "" || $core_height eq ""} {
    set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
    set core_width  [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

set band_low  [expr {$core_y0 + $macro_height + $halo}]
set band_high [expr {$core_y1 - $macro_height - $halo}]
set northeast_low  [expr {$core_x0 + $row_length + $halo}]
set northeast_high [expr {$core_x1 - $macro_width - $halo}]
if {$band_high - $band_low < 10 || $northeast_high - $northeast_low < 10} {
    error "floorplan: outline $core_width x $core_height leaves no room beside the macro rows"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Supply rules, kept in the database for every later stage
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

puts [format "floorplan: cells %.1f um2, macros %.1f um2, keep-out %.1f um2" $std_area $macro_area $keepout_area]
puts [format "floorplan: core %.3f x %.3f um, band %.2f um" $core_width $core_height [expr {$band_high - $band_low}]]

# ------------------------------------------------------------------------------
# SRAM placement
# ------------------------------------------------------------------------------

# The three parts of a group form one Gram column, part p holding bits 64p to
# 64p+63. Part 0 feeds lanes 0 to 2, so it is placed at the east end next to
# lane 0 and the update unit. Group 0 faces east and group 1 west across their
# channel.
set gram_found   0
set weight_found 0
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_bank\D*(\d+)\D+g_group\D*(\d+)\D+g_part\D*(\d+)} $name -> bank group part]} {
        set slot [expr {2 - $part}]
        set x [expr {$core_x0 + $slot * (2 * $macro_width + $channel + $pair_gap)}]
        if {$group == 1} {
            set x [expr {$x + $macro_width + $channel}]
        }
        set x [snap $x $site_width]
        if {$bank == 0} {
            set y $core_y0
            set orient [expr {$group == 0 ? "MY" : "R0"}]
            set step 1
        } else {
            set y [expr {$core_y1 - $macro_height}]
            set orient [expr {$group == 0 ? "R180" : "MX"}]
            set step -1
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        on_track $inst $step
        incr gram_found
    } elseif {[regexp {u_weight_store\W.*g_macro\D*(\d+)} $name -> index]} {
        place_weight $inst $index
        incr weight_found
    } else {
        error "floorplan: macro $name is neither a Gram nor a weight SRAM"
    }
    $inst setPlacementStatus FIRM
}
if {$gram_found != 12 || $weight_found != 2} {
    error "floorplan: found $gram_found Gram and $weight_found weight SRAMs, expected 12 and 2"
}

check_macros $macros
keep_out $macros $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each layer gets slots spread evenly over its own span, in proportion to the
# span's length; the ports of an edge then take the slots in order along it.
proc place_edge {ports edge spans} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set length 0.0
    foreach span $spans {
        lassign $span layer low high
        set length [expr {$length + $high - $low}]
    }
    set slots {}
    set left [llength $ports]
    foreach span $spans {
        lassign $span layer low high
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
        set count [expr {$span eq [lindex $spans end] ? $left : round([llength $ports] * ($high - $low) / $length)}]
        set left  [expr {$left - $count}]
        if {$count == 0} continue
        set step [expr {($high - $low) / $count}]
        if {$step < 2 * $pitch} {
            error "pins: $count pins on $layer do not fit the $edge span $low to $high"
        }
        for {set i 0} {$i < $count} {incr i} {
            lappend slots [list [expr {$low + ($i + 0.5) * $step}] $layer [expr {double([$tech_layer getWidth]) / $dbu}]]
        }
    }
    set slots [lsort -real -index 0 $slots]
    foreach port $ports slot $slots {
        lassign $slot position layer width
        switch $edge {
            west  { set location [list 0 $position] ; set size [list 0.5 $width] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] ; set size [list 0.5 $width] }
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] ; set size [list $width 0.5] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Bits in order, busses kept together
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique -dictionary $names]
}

# The streams take M6 along the whole edge, over the SRAM rows, and M4 only
# inside the band, since the SRAMs block M4.
set west_ports [ports_of {s_gram_* s_vec_*}]
set east_ports [ports_of {m_det_*}]
set stream_spans [list \
    [list M6 $core_y0 $core_y1] \
    [list M4 $band_low $band_high]]
place_edge $west_ports west $stream_spans
place_edge $east_ports east $stream_spans

# AXI4-Lite, resets and scan stand between the Gram row and weight macro 1,
# where M5 carries no SRAM straps.
set north_ports [ports_of {s_axil_* scan_in* scan_out* scan_en core_rst_n axil_rst_n axil_phase}]
place_edge $north_ports north [list \
    [list M5 $northeast_low $northeast_high] \
    [list M7 $northeast_low $northeast_high]]

# The two clock pins stand at the middle of the north edge, which evens out
# the tree's reach to the far SRAMs. They lie in the die margin, beyond the
# ends of the M7 straps.
set clock_x [expr {$die_x1 / 2}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x $die_y1] \
    -pin_size {0.032 0.5} -force_to_die_boundary
place_pin -pin_name scan_clk -layer M7 -location [list [expr {$clock_x + 0.64}] $die_y1] \
    -pin_size {0.032 0.5} -force_to_die_boundary

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $flow_dir/1_floorplan.json w]
puts $record [format {{
  "target_utilization": %.3f,
  "std_area_um2": %.3f,
  "macro_area_um2": %.3f,
  "keepout_area_um2": %.3f,
  "core": [%.3f, %.3f, %.3f, %.3f],
  "halo_um": %.3f,
  "channel_um": %.3f,
  "band": [%.3f, %.3f]
}} $target_util $std_area $macro_area $keepout_area $core_x0 $core_y0 $core_x1 $core_y1 \
   $halo $channel $band_low $band_high]
close $record

save_stage 1_floorplan
