# ==============================================================================
# clock_report.tcl : clock insertion and skew at one corner
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set layout       $::env(LAYOUT)
set spef         [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# Limits of the clock plan, ps
set limits {core_clk 350 axil_clk 420}
set max_skew 80

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

source flow/libraries.tcl
read_physical_views

read_corner_libraries $corner

read_def $layout
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Extracted wires where given, else estimates from the placement
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ------------------------------------------------------------------------------
# Arrivals at the sinks
# ------------------------------------------------------------------------------

# Late rising arrivals with the constraints' derates, at every register and
# SRAM clock pin. Skew is the spread over all sinks of a clock, which is
# wider than the skew between related registers.
set failed 0
puts "corner $corner, wires $wires"
foreach {clock limit} $limits {
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        puts "FAIL clock $clock has no sinks"
        incr failed
        continue
    }
    set low  1e9
    set high -1e9
    set sram_low  1e9
    set sram_high -1e9
    set srams 0
    set slew 0
    foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "FAIL clock $clock has no arrival at [get_full_name $pin]"
            incr failed
            continue
        }
        if {$arrival < $low}  { set low $arrival ;  set early [get_full_name $pin] }
        if {$arrival > $high} { set high $arrival ; set late  [get_full_name $pin] }
        if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr srams
            set sram_low  [expr {min($sram_low, $arrival)}]
            set sram_high [expr {max($sram_high, $arrival)}]
        }
    }
    set skew [expr {$high - $low}]
    set verdict pass
    if {$high > $limit || $skew > $max_skew} {
        set verdict FAIL
        incr failed
    }
    puts [format "clock %-8s %s  sinks %5d  insertion %6.1f ps (limit %d)  skew %5.1f ps (limit %d)  %s" \
        $clock $corner [llength $sinks] $high $limit $skew $max_skew $verdict]
    puts [format "         earliest %6.1f ps  %s" $low $early]
    puts [format "         latest   %6.1f ps  %s" $high $late]
    puts [format "         slew     %6.1f ps at most" $slew]
    if {$srams > 0} {
        puts [format "         SRAMs    %6.1f to %6.1f ps over %d clock pins" $sram_low $sram_high $srams]
    }
}

if {$failed > 0} {
    puts "CLOCK REPORT FAIL: $failed checks beyond the plan's limits"
    exit 1
}
puts "CLOCK REPORT PASS"
