# ==============================================================================
# clock_figures.tcl : clock arrival at port registers, SRAMs and scan inputs
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set arrivals     [expr {[info exists ::env(ARRIVALS)] ? $::env(ARRIVALS) : ""}]
set hold_paths   [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : ""}]

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

source flow/libraries.tcl
read_physical_views

read_corner_libraries $corner

read_def $::env(LAYOUT)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# Late rising arrival with the constraints' derates, as in the clock report.
# A register behind the axil gate is listed for both clocks and counts for
# axil_clk.
set failed 0
set clock_of {}
set late {}
set early {}
foreach clock {core_clk axil_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "FAIL no arrival at $name"
            incr failed
            continue
        }
        dict set clock_of $name $clock
        dict set late  $name $arrival
        dict set early $name [get_property $pin arrival_min_rise]
    }
}

if {$arrivals ne ""} {
    set record [open $arrivals w]
    puts $record "# corner $corner, late and early rising clock arrival in ps"
    dict for {name clock} $clock_of {
        puts $record [format "%s %s %.2f %.2f" $name $clock [dict get $late $name] [dict get $early $name]]
    }
    close $record
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Clock gate enables are endpoints too, but a gate is no port register.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
            dict set found [get_full_name $clock_pin] 1
        }
    }
    return [dict keys $found]
}

proc ports_named {ports patterns} {
    set found {}
    foreach port $ports {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $port]]} { lappend found $port ; break }
        }
    }
    return $found
}

set stream {s_vec_t* s_gram_t* m_det_t* axil_phase}
set axil   {s_axil_*}
set groups [list \
    "stream inputs"  [clock_pins_of [get_fanout -from [ports_named [all_inputs] $stream] -endpoints_only -flat]] \
    "stream outputs" [clock_pins_of [get_fanin -to [ports_named [all_outputs] $stream] -startpoints_only -flat]] \
    "AXI4-Lite in"   [clock_pins_of [get_fanout -from [ports_named [all_inputs] $axil] -endpoints_only -flat]] \
    "AXI4-Lite out"  [clock_pins_of [get_fanin -to [ports_named [all_outputs] $axil] -startpoints_only -flat]]]

set srams {}
foreach cell [get_cells -hierarchical *] {
    if {[string match fakeram_* [get_property $cell ref_name]]} {
        lappend srams [get_full_name [get_pins -of_objects $cell -filter "name == clk"]]
    }
}

# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------

proc summary {label clock pins} {
    set values {}
    set early_values {}
    foreach pin $pins {
        if {![dict exists $::clock_of $pin] || [dict get $::clock_of $pin] ne $clock} continue
        lappend values [dict get $::late $pin]
        lappend early_values [dict get $::early $pin]
    }
    if {[llength $values] == 0} { return 0 }
    set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low   [tcl::mathfunc::min {*}$values]
    set high  [tcl::mathfunc::max {*}$values]
    set early [expr {[tcl::mathop::+ {*}$early_values] / [llength $early_values]}]
    puts [format "%-15s %-9s %s  %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f  early mean %6.1f ps" \
        $label $clock $::corner [llength $values] $mean $low $high [expr {$high - $low}] $early]
    return [llength $values]
}

puts "corner $corner, wires extracted ([file tail $::env(SPEF)])"
foreach clock {core_clk axil_clk} {
    set all {}
    dict for {name owner} $clock_of {
        if {$owner eq $clock} { lappend all $name }
    }
    summary "all registers" $clock $all
}
foreach {label pins} $groups {
    if {[llength $pins] == 0} {
        puts "FAIL $label reach no register"
        incr failed
        continue
    }
    set counted 0
    foreach clock {core_clk axil_clk} {
        incr counted [summary $label $clock $pins]
    }
    if {$counted != [llength $pins]} {
        puts "FAIL $label: [expr {[llength $pins] - $counted}] of [llength $pins] registers on neither clock"
        foreach pin $pins {
            if {![dict exists $clock_of $pin]} { puts "     $pin" }
        }
        incr failed
    }
}
set expected_srams [expr {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "wide" ? 8 : 14}]
if {[llength $srams] != $expected_srams} {
    puts "FAIL [llength $srams] SRAM clock pins found, $expected_srams expected"
    incr failed
}
if {[summary "SRAM clock" core_clk $srams] != [llength $srams]} {
    puts "FAIL an SRAM clock pin is no core_clk sink"
    incr failed
}

# ------------------------------------------------------------------------------
# Hold paths into the scan inputs
# ------------------------------------------------------------------------------

# The worst hold path into every SI pin, with both clock paths and the
# reconvergence credit, for the hold buffer census
if {$hold_paths ne ""} {
    set scan_inputs [get_pins -hierarchical */SI]
    if {[llength $scan_inputs] == 0} {
        puts "FAIL no SI pins"
        incr failed
    } else {
        report_checks -path_delay min -to $scan_inputs -group_path_count 100000 \
            -endpoint_path_count 1 -format json -digits 3 > $hold_paths
        puts "hold paths into [llength $scan_inputs] SI pins written"
    }
}

if {$failed > 0} {
    puts "CLOCK FIGURES FAIL: $failed problems"
    exit 1
}
puts "CLOCK FIGURES PASS"
