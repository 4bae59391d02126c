# ==============================================================================
# pin_query.tcl : outline and pins of the base database
# ==============================================================================

source flow/load.tcl

set block  [ord::get_db_block]
set record [open $::env(PIN_RECORD) w]

# One line for the die and the core, then one for each pin box, in the
# order of the ports
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $record [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $record [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set count 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $record [list pin [$term getName] [$pin getPlacementStatus] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr count
        }
    }
}
close $record
puts "pin query: $count pin boxes of [llength [$block getBTerms]] ports"
