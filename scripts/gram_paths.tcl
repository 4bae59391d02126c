# ==============================================================================
# gram_paths.tcl : worst read and write path of each Gram macro
# ==============================================================================

source flow/libraries.tcl
read_physical_views
read_corner_libraries SS
read_def $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

# Worst setup path through each macro's read outputs and into its write
# data, at SS with placement wire estimates and ideal clocks
set found 0
foreach cell [get_cells -hierarchical *u_macro] {
    set name [get_full_name $cell]
    if {![string match u_gram_store.* $name]} continue
    puts "macro $name, read"
    report_checks -through [get_pins $name/rd_out*] -path_delay max -format end
    puts "macro $name, write"
    report_checks -to [get_pins $name/wd_in*] -path_delay max -format end
    incr found
}
if {$found != $::env(GRAM_MACROS)} {
    puts "FAIL $found Gram macros found, $::env(GRAM_MACROS) expected"
    exit 1
}
