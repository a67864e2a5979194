# Global routing stage

source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir clocks.tcl]
set stage_start [clock seconds]
set stage global_route
set out_dir [file join $::env(LAYOUT_BUILD) route]
file mkdir $out_dir

read_db [file join $::env(LAYOUT_BUILD) cts $design.odb]
source [file join $flow_dir modes.tcl]
set_dont_use $place_dont_use

# Route on M2 to M7 with part of each layer kept for the detailed router
set congestion_report [file join $out_dir congestion.rpt]
file delete $congestion_report
set_global_routing_layer_adjustment [join $routing_layers_signal -] $route_layer_adjustment
global_route -congestion_report_file $congestion_report -verbose
puts "global route: routed after [expr {[clock seconds] - $stage_start}] s"

# Repair timing on the routes' parasitics, setup again after the hold cells
estimate_parasitics -global_routing
read_modes
puts [format "global route: setup WNS %.1f ps at ss before repair" [worst_slack -max -corner ss]]
global_route -start_incremental
hold_scan_enable 0
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_scan_enable 1
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
# Repair slew and loads once more, because the timing repairs insert buffers
# after the first pass: the slew misses of the first extracted layout were all
# on the inputs of such buffers
hold_scan_enable 0
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_scan_enable 1
run_hook global_route_repair
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_modes
puts "global route: repaired after [expr {[clock seconds] - $stage_start}] s"

check_placement -verbose
source [file join $flow_dir area.tcl]
write_db [file join $out_dir ${design}_global.odb]

# Count the gcell edges left over capacity, which the router lists in its congestion report
set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow [regexp -all -line {^violation type: .*congestion} [read $handle]]
    close $handle
}
puts "global route: $overflow gcell edges over capacity"

report_clock_figures $out_dir
source [file join $flow_dir timing.tcl]

# Start detailed routing only without overflow and near timing closure
set setup_wns [worst_slack -max -corner ss]
if {$overflow > $route_max_overflow || $setup_wns < $route_max_setup_miss} {
    file rename -force [file join $out_dir ${design}_global.odb] [file join $out_dir ${design}_global_missed.odb]
    error [format "global route: %d gcell edges over capacity and setup WNS %.1f ps at ss, against at most %d and %.1f ps" \
        $overflow $setup_wns $route_max_overflow $route_max_setup_miss]
}
puts "global route: done in [expr {[clock seconds] - $stage_start}] s"
