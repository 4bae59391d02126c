# ==============================================================================
# grid.tcl : tap cells and power grid of mdet
# ==============================================================================

source flow/load.tcl
source flow/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
tapcell \
    -distance       25 \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# tapcell can leave rows under 14 um beside a macro without a tap, and the
# pin channel rows are that short. Any row left so gets one tap in its middle,
# within the 30 um tap distance for such a row. The endcaps are tap cells too,
# so the count printed below is normally zero.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set tap [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set found 0
    if {[dict exists $tapped $y]} {
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1 ; break }
        }
    }
    if {$found || [$box xMax] - [$box xMin] < [$tap getWidth]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$tap getWidth]) / 2 / $site) * $site}]
    set inst [odb::dbInst_create $block $tap "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr added
}
puts "grid: $added taps added in short rows"

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M6 and M8 both run horizontally, so the vertical M7 straps join them. The
# M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the V6 and V8 spacing rules, so both
# connections get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The derivatives' SRAM grid reaches only half the keep-out past each
# macro, so that the core straps run over the outermost rails of every band
# and join them (design specification, derivative sections).
set grid_halo $halo
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) in {wide square}} {
    set grid_halo [expr {$halo / 2}]
}

# The SRAM supply pins are horizontal M4 bars, so vertical M5 straps cross
# them and reach the core M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.00
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
