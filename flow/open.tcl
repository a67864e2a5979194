# Libraries and corners

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir outlines $::env(LAYOUT_OUTLINE).tcl]
# A build of its own may add settings and steps from the file that
# LAYOUT_EXTRA_SETUP names; the builds of releases 1.2 and 1.3 name none
if {[info exists ::env(LAYOUT_EXTRA_SETUP)] && $::env(LAYOUT_EXTRA_SETUP) ne ""} {
    source $::env(LAYOUT_EXTRA_SETUP)
}

# Run a build's own steps at a named point of a stage
proc has_hook {point} {
    return [expr {[info exists ::layout_hooks] && [dict exists $::layout_hooks $point]}]
}

proc run_hook {point} {
    if {![info exists ::layout_hooks] || ![dict exists $::layout_hooks $point]} {
        return
    }
    foreach script [dict get $::layout_hooks $point] {
        puts "hook: $point, $script"
        uplevel #0 [list source $script]
    }
}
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
