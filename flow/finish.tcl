# Finishing stage

source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir clocks.tcl]
set stage_start [clock seconds]
set stage final
set out_dir [file join $::env(LAYOUT_BUILD) final]
file mkdir $out_dir

read_db [file join $::env(LAYOUT_BUILD) eco $design.odb]
source [file join $flow_dir modes.tcl]

# Fill every gap in the rows with plain filler, which has no metal to clash with the wires
filler_placement $fill_cells
global_connect
check_placement -verbose
source [file join $flow_dir area.tcl]

# Write the layout before extraction, which drops the router's patches
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
write_verilog -remove_cells $final_netlist_skip [file join $out_dir $design.v]
puts "final: written after [expr {[clock seconds] - $stage_start}] s"

# Extract the routed wires and time both modes on them
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef [file join $out_dir $design.spef]
read_spef [file join $out_dir $design.spef]
read_modes
report_clock_figures $out_dir
source [file join $flow_dir timing.tcl]
puts "final: done in [expr {[clock seconds] - $stage_start}] s"
