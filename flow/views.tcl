# ==============================================================================
# views.tcl : abstract and timing view of the routed block
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set view_dir     $::env(VIEW_DIR)
set corner       $::env(CORNER)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Timing views of one corner
# ------------------------------------------------------------------------------

# Each view is written in a session of its own with one corner loaded. With
# several corners loaded, a fast view takes the slow clock to output and
# hides hold misses at the top.
# The SRAM has one typical view, so its arcs in every view are estimates.
suppress_message STA 1122
source flow/libraries.tcl
read_corner_libraries $corner

read_db $::env(STAGE_INPUT)

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# model. The integrator's own drivers take their place.
set source [open $::env(FUNC_SDC) r]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $view_dir/mdet_views_$corner.sdc
set copy [open $view_sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name mdet_$corner $view_dir/mdet_$corner.lib

# The abstract is the same at every corner and is written with the slow view.
# Each layer that the block uses is obstructed over the whole block, so the
# obstructions do not follow where a revision's wires happen to lie, and both
# revisions give the integrator the same abstract.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mdet.lef
}
