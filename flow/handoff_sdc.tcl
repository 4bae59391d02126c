# ==============================================================================
# handoff_sdc.tcl : mode constraints with port delays as numbers
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set source_sdc   $::env(SDC)
set handoff_sdc  $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Routed layout at one corner
# ------------------------------------------------------------------------------

source flow/libraries.tcl
read_physical_views

suppress_message STA 1122
source flow/open_gates.tcl
open_clock_gates $::env(OPEN_GATES_DIR)
read_corner_libraries $corner
read_def $::env(LAYOUT)

# The SDC measures the tree while it is read, so the parasitics come first.
# They are read again after it, because a load set after an arrival query
# is not seen until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# References of the port delays
# ------------------------------------------------------------------------------

set handle [open $source_sdc r]
set text [read $handle]
close $handle

# Each variable set from at_mean_arrival holds -clock and -reference_pin.
# OpenSTA adds the reference pin's late clock arrival to -max delays and its
# early one to -min delays. Without a reference pin it counts from the ideal
# edge, and for a generated clock from its edge at its own source pin, so
# the arrival there comes off.
proc arrivals {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "handoff_sdc: no clock arrival at [get_full_name $pin]"
    }
    list $late $early
}

set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [set ::$variable]
    if {![dict exists $words -reference_pin]} {
        error "handoff_sdc: $clock has no reference pin, so its tree was not measured"
    }
    set pin [dict get $words -reference_pin]
    lassign [arrivals $pin] late early
    set origin {}
    set origin_late 0.0
    set origin_early 0.0
    if {[get_property [get_clocks $clock] is_generated]} {
        set sources [get_property [get_clocks $clock] sources]
        if {[llength $sources] != 1} { error "handoff_sdc: $clock has [llength $sources] source pins" }
        set origin [get_full_name [lindex $sources 0]]
        lassign [arrivals [lindex $sources 0]] origin_late origin_early
    }
    dict set references $variable [list $clock [get_full_name $pin] \
        [expr {$late - $origin_late}] [expr {$early - $origin_early}] $origin]
}
if {![dict size $references]} {
    error "handoff_sdc: $source_sdc sets no port delay against the mean arrival"
}

# ------------------------------------------------------------------------------
# Hand-off copy
# ------------------------------------------------------------------------------

# The tree is built in every layout that is handed over.
set propagated {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*(set_propagated_clock \[all_clocks\])\s*\}}
if {![regsub $propagated $text {\1} text]} {
    error "handoff_sdc: no propagated clock block in $source_sdc"
}

proc comment {paragraph} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $paragraph] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
}

set name [file tail $handoff_sdc]
set delay_line {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s+.*)$}
set lines {}
set number 0
foreach line [split $text \n] {
    incr number

    if {$number == 2} {
        if {![regexp {^# \S+ : (.*)$} $line -> description]} {
            error "handoff_sdc: $source_sdc has no banner"
        }
        lappend lines "# $name : $description, $corner"
        continue
    }
    if {$number == 3} {
        lappend lines $line "" "# Written by flow/handoff_sdc.tcl from $source_sdc and the routed layout."
        continue
    }

    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} {
        lassign [dict get $references $variable] clock pin late early origin
        if {$origin eq ""} {
            set start "its ideal edge. They hold the $corner clock arrival at $pin"
        } else {
            set start "its edge at $origin, where the timer starts the generated clock.\
                       They hold the $corner clock arrival from there to $pin"
        }
        set paragraph [format "Delays on %s count from %s, the register nearest the mean, %.2f ps late\
                               for -max and %.2f ps early for -min. Input delays add it and output\
                               delays subtract it." $clock $start $late $early]
        lappend lines {*}[comment $paragraph]
        continue
    }

    if {[regexp $delay_line $line -> head direction variable side value ports]} {
        if {![dict exists $references $variable]} {
            error "handoff_sdc: line $number uses \$$variable, which is no mean arrival"
        }
        lassign [dict get $references $variable] clock pin late early
        set arrival [expr {$side eq "max" ? $late : $early}]
        set budget [uplevel #0 [list expr $value]]
        set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        lappend lines [format "%s-clock %s -%s %8.2f %s" $head $clock $side $delay [string trim $ports]]
        continue
    }

    lappend lines $line
}

# Nothing of the sign-off command's procedures may be left.
set result [join $lines \n]
set leftovers [concat {at_mean_arrival /sdc.tcl clock_tree_built -reference_pin} \
                   [lmap variable [dict keys $references] { string cat \$ $variable }]]
foreach word $leftovers {
    if {[string first $word $result] >= 0} {
        error "handoff_sdc: '$word' is left in $name"
    }
}

set handle [open $handoff_sdc w]
puts -nonewline $handle $result
close $handle
puts "handoff_sdc: wrote $handoff_sdc"
dict for {variable reference} $references {
    lassign $reference clock pin late early origin
    puts [format "handoff_sdc: %-8s late %8.2f early %8.2f  %s %s" $clock $late $early $pin $origin]
}
