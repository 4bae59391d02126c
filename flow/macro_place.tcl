# ==============================================================================
# macro_place.tcl : SRAM placement helpers
# ==============================================================================

# Standard cell area, macro area in um2 and the macro instances
proc block_areas {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set std_area   0.0
    set macro_area 0.0
    set macros     {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } else {
            set std_area [expr {$std_area + $area}]
        }
    }
    return [list $std_area $macro_area $macros]
}

# Macro origins are moved by up to one track so that their M4 pins sit on the
# M4 tracks (offset 0.012, pitch 0.048).
proc on_track {inst step} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin_box [[$inst findITerm rd_out\[0\]] getBBox]
    set center [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    set offset [expr {fmod($center - 0.012, 0.048)}]
    if {$offset < 0} { set offset [expr {$offset + 0.048}] }
    if {$offset > 0.0001} {
        set shift [expr {$step > 0 ? 0.048 - $offset : -$offset}]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round($shift * $dbu)}]
    }
}

proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Weight macro 0 stands in the southeast corner, macro 1 mirrored in the
# northeast corner, both flush with the east core edge.
proc place_weight {inst index} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {floor(([$core xMax] / double($dbu) - $width) / $::site_width) * $::site_width}]
    if {$index == 0} {
        set y [expr {double([$core yMin]) / $dbu}]
        set orient R0
        set step 1
    } else {
        set y [expr {double([$core yMax]) / $dbu - $height}]
        set orient MX
        set step -1
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    on_track $inst $step
}

# Every macro inside the core and clear of the others
proc check_macros {macros} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "floorplan: [$inst getName] lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
                [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                error "floorplan: [$inst getName] overlaps [$other getName]"
            }
        }
    }
}

# A placement blockage of the halo's width around each SRAM keeps global
# placement out of the pin access and tap cut rows.
proc keep_out {macros halo} {
    set block    [ord::get_db_block]
    set core     [$block getCoreArea]
    set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
    foreach inst $macros {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
            [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
    }
}
