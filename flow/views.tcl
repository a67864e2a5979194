# Hand-off views

# Each run loads one corner only. With both corners loaded the fast view took
# the slow clock-to-output, which would hide hold misses at the next level.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir outlines $::env(LAYOUT_OUTLINE).tcl]
# A build of its own may add settings and steps from the file that
# LAYOUT_EXTRA_SETUP names; the builds of releases 1.2 and 1.3 name none
if {[info exists ::env(LAYOUT_EXTRA_SETUP)] && $::env(LAYOUT_EXTRA_SETUP) ne ""} {
    source $::env(LAYOUT_EXTRA_SETUP)
}
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set out_dir $::env(VIEWS_DIR)
} else {
    set out_dir [file join $::env(LAYOUT_BUILD) views]
}
file mkdir $out_dir

# Read the technology, cells, macros and the corner's Liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
set libraries [dict create ss $::env(LIB_SS) ff $::env(LIB_FF)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_db [file join $::env(LAYOUT_BUILD) final $design.odb]

# Read the extracted wires ahead of the constraints, which pick their
# reference register by the clock arrivals on them
read_spef [file join $::env(LAYOUT_BUILD) final $design.spef]

# Read the functional constraints without the port drivers
# A driving cell's delay would be counted into every arc of the model, and the
# integrating level gives its own drivers.
set sdc_handle [open $::env(LAYOUT_SDC)]
set sdc_lines [split [read $sdc_handle] \n]
close $sdc_handle
set view_sdc [file join $out_dir ${design}_views_$corner.sdc]
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] \n]
close $handle
set ::clock_tree_built 1
set mode func
set constraints_file $view_sdc
source [file join $flow_dir constraints.tcl]

# Time on the extracted wires, read again because the port loads came after the arrival queries
read_spef [file join $::env(LAYOUT_BUILD) final $design.spef]
puts [format "views: setup WNS %.1f ps, hold WNS %.1f ps at %s, with ideal input edges in place of the port drivers" [worst_slack -max] [worst_slack -min] $corner]

# Write the Liberty model, and the abstract once
write_timing_model -library_name ${design}_$corner [file join $out_dir ${design}_$corner.lib]
puts "views: wrote [file join $out_dir ${design}_$corner.lib]"
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir $design.lef]
    puts "views: wrote [file join $out_dir $design.lef]"
}
