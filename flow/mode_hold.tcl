# ==============================================================================
# mode_hold.tcl : worst slacks of the ECO stage's result in one mode
# ==============================================================================

# With the recovery the ECO stage repairs the functional mode, then scan
# shift (flow/eco.tcl). This session reads the stage's result and extraction
# with the constraints of the mode given and records its worst slacks, so
# that the log of the stage shows each mode's hold at its end.
source flow/corners.tcl

# The port budgets follow the tree's mean arrival on the extracted wires,
# so the constraints are read again once the extraction is in, and the
# extraction once more after them, as in the ECO stage.
set mode $::env(ECO_MODE)
set spef $flow_dir/10_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $func_sdc
read_spef -corner slow $spef
read_spef -corner fast $spef

set record [open $flow_dir/10_eco_${mode}_hold.txt w]
puts $record [format "eco: %s mode at the end of the stage, setup %.1f ps, hold %.1f ps" $mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $record
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $flow_dir/10_eco_${mode}_hold.rpt
