# ==============================================================================
# global_place.tcl : global placement and scan stitching by location
# ==============================================================================

source flow/load.tcl
source flow/rail_row.tcl
if {[fast_grade]} { rail_row_keepout }

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# M1 holds the cell pins, and M8 and M9 belong to the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# buffer here. Repair builds the tree behind it.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_port_buffer -net_name scan_en_port

# In the derivative, timing repair took the buffers off four ports (reset,
# m_det_tready and two AXI4-Lite address bits), which sign-off requires.
# The nets between the ports and their buffers are held, so the buffers can
# be sized but not removed. The clock and scan ports are left free.
proc hold_port_nets {pattern} {
    set held 0
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![regexp $pattern [$term getName]]} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "global place: $held port nets held"
}

set derivative [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) in {wide square}}]
if {$derivative} {
    hold_port_nets {^(?!core_clk$|scan_clk$|scan_in|scan_out)}
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.62

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------

set chain_count 16

set scan_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend scan_cells [list $inst [$box xMin] [$box yMin]]
    }
}

# The core is cut into sixteen columns of equal cell count. Each chain runs
# down the west half of its column and back up the east half, so both of its
# ends lie at the north edge, near the scan pins.
set scan_cells [lsort -integer -index 1 $scan_cells]
set total [llength $scan_cells]
set record [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $scan_cells $first $last]
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up   [lsort -integer -increasing -index 2 [lrange $column $half end]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach cell [concat $down $up] {
        set inst [lindex $cell 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output is tied low in the RTL, so its tie cell goes and the
    # port moves onto the last QN net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[regexp {^TIE} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    $port disconnect
    odb::dbNet_destroy $tied
    $port connect $previous
    puts $record "chain $chain [llength $column]"
}
close $record
puts "global_place: $total scan cells in $chain_count chains"

# A chain that starts beside its scan_in pin gets no buffer there from
# repair, so in the derivatives each scan input gets its buffer here, and
# its port net is held as the others.
if {$derivative} {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        insert_buffer -net [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName] \
            -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_port_buffer_$chain -net_name scan_in_port_$chain
    }
    hold_port_nets {^scan_in}
}

# Stitching adds loads, so the placement is refined once more from here and
# then made legal, which lets the keep-outs be checked on this database.
global_placement -timing_driven -incremental -density 0.62

# Square outline: each north port's buffer goes on the first row straight
# below its pin, so that the port net leaves the die margin at once instead
# of running along it. The clock ports' buffers stay by the clock
# multiplexer.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "square"} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    set die_top [[$block getDieArea] yMax]
    set moved 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$term getName] in {core_clk scan_clk}} continue
        set pin_box [$term getBBox]
        if {[$pin_box yMax] < $die_top} continue
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set buffers [$net getITerms]
        if {[llength $buffers] != 1} continue
        set inst [[lindex $buffers 0] getInst]
        set best ""
        foreach row $rows {
            lassign $row x0 y0 x1 y1 orient
            if {$pin_x < $x0 || $pin_x > $x1} continue
            if {$best eq "" || $y0 > [lindex $best 1]} { set best $row }
        }
        if {$best eq ""} continue
        lassign $best x0 y0 x1 y1 orient
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / 54) * 54}]
        $inst setLocation $x $y0
        $inst setOrient $orient
        incr moved
    }
    puts "global place: $moved north port buffers below their pins"
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_setup -verbose                                 > $flow_dir/4_check_setup.rpt
report_checks -unconstrained -path_delay max -group_path_count 5 > $flow_dir/4_unconstrained.rpt
report_worst_slack -max                              > $flow_dir/4_slack.rpt
report_worst_slack -min                             >> $flow_dir/4_slack.rpt
report_tns                                          >> $flow_dir/4_slack.rpt

save_stage 4_global_place
