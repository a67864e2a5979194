# Libraries and corners

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir outlines $::env(LAYOUT_OUTLINE).tcl]
set_thread_count $thread_count

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}

# Read the slow corner for setup and the fast one for hold
define_corners ss ff
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIB_FF) $::env(MACRO_LIB)] {
    read_liberty -corner ff $lib
}
