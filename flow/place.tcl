# Placement stage

source [file join [file dirname [file normalize [info script]]] open.tcl]
set stage_start [clock seconds]
set out_dir [file join $::env(LAYOUT_BUILD) place]
file mkdir $out_dir

read_db [file join $::env(LAYOUT_BUILD) floorplan $design.odb]
set mode func
set constraints_file $::env(LAYOUT_SDC)
source [file join $flow_dir constraints.tcl]

# Place for timing with ideal clocks
set_dont_use $place_dont_use
global_placement -timing_driven -density $place_density
puts "place: first global placement done after [expr {[clock seconds] - $stage_start}] s"

# Lay and fix the spare cells at the placed logic, then stitch the chains,
# the spare flops among them
source [file join $flow_dir spares.tcl]
puts "place: spare cells laid after [expr {[clock seconds] - $stage_start}] s"
source [file join $flow_dir scan_stitch.tcl]

# Settle the chains and place the new buffers
global_placement -incremental -timing_driven -density $place_density
puts "place: incremental placement done after [expr {[clock seconds] - $stage_start}] s"

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
puts "place: legalized after [expr {[clock seconds] - $stage_start}] s"

source [file join $flow_dir checks.tcl]
source [file join $flow_dir reports.tcl]

# Write the database, the DEF and the netlist without taps for equivalence
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
write_verilog -remove_cells $place_netlist_skip [file join $out_dir $design.v]
puts "place: written after [expr {[clock seconds] - $stage_start}] s"

# Estimate congestion by a trial global route, which is not saved
global_route -allow_congestion -verbose -congestion_report_file [file join $out_dir congestion.rpt]
puts "place: done in [expr {[clock seconds] - $stage_start}] s"
