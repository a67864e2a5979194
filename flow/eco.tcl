# ECO stage on the routed database
#
# Extract the routed wires, and where slew, load, setup or hold miss on them,
# repair those pins, place only the new and resized cells, and route again
# only the nets whose pins changed or moved. With nothing to repair, and no
# step of the build's own at eco_repair, the database is written unchanged.

source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir clocks.tcl]
set stage_start [clock seconds]
set stage eco
set out_dir [file join $::env(LAYOUT_BUILD) eco]
file mkdir $out_dir
set_thread_count $route_thread_count

read_db [file join $::env(LAYOUT_BUILD) route $design.odb]
source [file join $flow_dir modes.tcl]
set_dont_use $place_dont_use

# Time both modes on the extracted wires
proc extract_routed {out_dir name} {
    set spef [file join $out_dir $name.spef]
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $spef
    read_spef $spef
    read_modes
}

# Return the count of pins over their slew or load limits, with the scan enable free
proc count_limit_violations {} {
    set violations 0
    hold_scan_enable 0
    foreach kind {-max_slew -max_capacitance} {
        with_output_to_variable text [list report_check_types $kind -violators]
        incr violations [regexp -all {\(VIOLATED\)} $text]
    }
    hold_scan_enable 1
    return $violations
}

# Return the worst setup and hold slack over both modes and corners
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene {ss ff shift_ss shift_ff} {
        set setup [expr {min($setup, [worst_slack -max -corner $scene])}]
        set hold [expr {min($hold, [worst_slack -min -corner $scene])}]
    }
    return [list $setup $hold]
}

# Return, for each net, its pins with their cells' masters and locations
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PORT [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

extract_routed $out_dir ${design}_routed
set before_limits [count_limit_violations]
lassign [worst_slacks] before_setup before_hold
puts [format "eco: before repair, %d pins over limits, setup WNS %.1f ps, hold WNS %.1f ps" \
    $before_limits $before_setup $before_hold]

set block [ord::get_db_block]
if {![has_hook eco_repair] && $before_limits == 0 && $before_setup >= 0.0 && $before_hold >= $eco_hold_aim} {
    puts [format "eco: nothing to repair (hold aimed at %.1f ps), the routed database is written unchanged" $eco_hold_aim]
    write_db [file join $out_dir $design.odb]
    puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
    exit
}

# Repair on the extracted parasitics, the new nets priced by their global routes
set signatures [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
run_hook eco_repair
hold_scan_enable 0
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
hold_scan_enable 1
repair_timing -setup -setup_margin $eco_setup_margin
# Keep hold buffers off paths that would fall under the setup floor
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_floor
puts "eco: repaired after [expr {[clock seconds] - $stage_start}] s"

# Place only the new and resized cells, with all others held where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Take the wires off each net whose pins changed or moved, so that the router lays it again
set rerouted 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

set drc_report [file join $out_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: routed after [expr {[clock seconds] - $stage_start}] s, $markers violations left, listed in $drc_report"
set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts "eco: $antennas antenna violations"
write_db [file join $out_dir $design.odb]

# Judge the repair on the new wires
extract_routed $out_dir ${design}_eco
set after_limits [count_limit_violations]
lassign [worst_slacks] after_setup after_hold
puts [format "eco: after repair, %d pins over limits, setup WNS %.1f ps, hold WNS %.1f ps" \
    $after_limits $after_setup $after_hold]
source [file join $flow_dir area.tcl]
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"
