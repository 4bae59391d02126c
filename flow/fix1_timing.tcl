# ==============================================================================
# fix1_timing.tcl : worst slack of one mode on the fix 1 database
# ==============================================================================

# The mode's constraints stand in for the functional ones that the
# corners script reads.
set ::env(FUNC_SDC) $::env(MODE_SDC)
source flow/corners.tcl

set mode $::env(MODE)
set spef $flow_dir/11_fix1.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# The timer answers in seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set record [open $flow_dir/fix1_timing_$mode.txt w]
puts $record [format "%-6s setup %7.1f ps  hold %7.1f ps" $mode $setup $hold]
close $record
puts [format "fix1: %s setup %.1f ps, hold %.1f ps" $mode $setup $hold]
report_checks -path_delay max -corner slow -group_path_count 5 > $flow_dir/fix1_${mode}_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $flow_dir/fix1_${mode}_hold.rpt
