# ==============================================================================
# slack_census.tcl : endpoints below a slack, by class, with each class's
# worst path, on a routed layout at one corner and in one mode
# ==============================================================================
#
# Environment: PLATFORM_DIR, LAYOUT (DEF), SPEF, SDC, CORNER (SS, TT or FF),
# CHECK (max for setup, min for hold), BELOW (slack in ps under which an
# endpoint is counted), OUT (record). The record has one line per class
# (count below, worst slack, worst endpoint), then each class's worst path.
# An endpoint that no class names is counted as "other".

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set check        $::env(CHECK)
set below        $::env(BELOW)

source flow/libraries.tcl
read_physical_views
read_corner_libraries $corner
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Classes in order; the first pattern that matches an endpoint names it.
# Register endpoints are matched by instance name, ports by port name.
set classes {
    products        {u_mac_array\.g_lane\[\d\]\.u_lane\.product_}
    complex         {u_mac_array\.g_lane\[\d\]\.u_lane\.complex_}
    accumulators    {u_mac_array\.g_lane\[\d\]\.u_lane\.accumulator_}
    select          {u_mac_array\.selected_sum_}
    residual        {u_update_unit\.error_}
    z               {u_update_unit\.z_}
    addend          {u_update_unit\.(addend|change)_}
    knots           {u_update_unit\.(distance_|sign_|u_[iq]|slope_7|offset_7)}
    broadcast       {u_update_unit\.broadcast_}
    operand         {u_mac_array\.g_lane\[\d\]\.u_lane\.estimate}
    lane_other      {u_mac_array\.}
    momentum_store  {u_update_unit\.(g_entry|entry_select|tap)}
    update_other    {u_update_unit\.}
    det_out_entries {u_det_out\.g_entry}
    det_out_other   {u_det_out\.}
    stream_outputs  {^(s_vec_tready|s_gram_tready|m_det_t\w+|axil_phase)(\[\d+\])?$}
    gram_available  {u_gram_fill\.available}
    gram_other      {u_gram_(fill|store)\.}
    vec_in          {u_vec_in\.}
    axil            {(u_axil_regs\.|^s_axil_)}
    weights         {u_weight_store\.}
    sequencer       {u_sequencer\.}
    clock_reset     {u_clock_reset\.}
    scan_ports      {^scan_out}
}

set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max $below]
set counts {}
set worst {}
foreach path_end $ends {
    set pin   [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    set class other
    foreach {name pattern} $classes {
        if {[regexp $pattern $pin]} { set class $name; break }
    }
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $pin]
    }
}

set record [open $::env(OUT) w]
puts $record "# corner $corner, check $check, endpoints below $below ps, layout [file tail $::env(LAYOUT)], sdc [file tail $::env(SDC)]"
puts $record [format "%-16s %6s %9s  %s" class count worst endpoint]
set total 0
foreach {name pattern} [concat $classes {other {}}] {
    if {![dict exists $counts $name]} continue
    lassign [dict get $worst $name] slack pin
    puts $record [format "%-16s %6d %9.1f  %s" $name [dict get $counts $name] $slack $pin]
    incr total [dict get $counts $name]
}
puts $record [format "%-16s %6d" all $total]
foreach {name pattern} [concat $classes {other {}}] {
    if {![dict exists $worst $name]} continue
    set pin [lindex [dict get $worst $name] 1]
    puts $record "\n## $name"
    set kind [expr {[regexp {/} $pin] ? "get_pins" : "get_ports"}]
    with_output_to_variable text "report_checks -to \[$kind {$pin}\] -path_delay $check -digits 1 -fields {fanout}"
    puts $record $text
}
close $record
puts "census: $total endpoints below $below ps, record in $::env(OUT)"
