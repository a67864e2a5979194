# Detailed routing stage

source [file join [file dirname [file normalize [info script]]] open.tcl]
set stage_start [clock seconds]
set stage route
set out_dir [file join $::env(LAYOUT_BUILD) route]
set_thread_count $route_thread_count

read_db [file join $out_dir ${design}_global.odb]
source [file join $flow_dir modes.tcl]
set_dont_use $place_dont_use

# Route the guides in detail
set drc_report [file join $out_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
puts "route: routed after [expr {[clock seconds] - $stage_start}] s"

# Count what the router left
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $markers violations left, listed in $drc_report"

# Check antennas, which the kit has no rules for
set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts "route: $antennas antenna violations"

write_db [file join $out_dir $design.odb]
puts "route: done in [expr {[clock seconds] - $stage_start}] s"
