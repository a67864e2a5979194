# Register fix in metal only
#
# Reconnects spare cells of the base layout's final database as the mapping
# gives, routes only the nets whose pins changed, and writes the final
# database, DEF, netlist and SPEF of the fixed layout. No cell is added,
# removed or moved, fill included.

source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir clocks.tcl]
set stage_start [clock seconds]
set stage final
set out_dir [file join $::env(LAYOUT_BUILD) final]
file mkdir $out_dir
set_thread_count $route_thread_count

read_db [file join $::env(MFIX_BASE) final $design.odb]
source [file join $flow_dir modes.tcl]
set block [ord::get_db_block]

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

# Return each instance's master, place and orientation
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

# Mapping commands
proc mfix_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "mfix: net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc mfix_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "mfix: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "mfix: no pin $inst_name/$pin or no net $net_name"
    }
    # Spares, their tie nets and their old nets may be don't-touch: lift it for
    # the edit and put it back once every connection is made
    foreach object [list $inst $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::mfix_untouched $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr ::mfix_connections
}

set signatures [net_signatures $block]
set places [cell_places $block]
set base_nets [dict size $signatures]

# Reconnect the spares, pricing the new nets by their global routes
global_route -start_incremental
set mfix_connections 0
set mfix_untouched {}
source $::env(MFIX_CONNECT)
foreach object [lsort -unique $mfix_untouched] {
    $object setDoNotTouch 1
}
global_route -end_incremental
puts "mfix: $mfix_connections connections made after [expr {[clock seconds] - $stage_start}] s"

# Take the wires off each net whose pins changed, so that the router lays it again
set touched {}
dict for {name pins} [net_signatures $block] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
set handle [open [file join $out_dir touched_nets.txt] w]
puts $handle [join [lsort $touched] "\n"]
close $handle
puts "mfix: [llength $touched] nets to route, [expr {[dict size [net_signatures $block]] - $base_nets}] of them new"

# Check that no cell was added, removed, resized or moved
set moved 0
dict for {name place} [cell_places $block] {
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        incr moved
    }
}
if {$moved > 0 || [dict size [cell_places $block]] != [dict size $places]} {
    error "mfix: $moved cells differ from the base"
}

# Route the touched nets
set drc_report [file join $out_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "mfix: routed after [expr {[clock seconds] - $stage_start}] s, $markers violations left, listed in $drc_report"
set antennas [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts "mfix: $antennas antenna violations"
global_connect
check_placement -verbose
source [file join $flow_dir area.tcl]

# Write the layout before extraction, which drops the router's patches
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
write_verilog -remove_cells $final_netlist_skip [file join $out_dir $design.v]
puts "mfix: written after [expr {[clock seconds] - $stage_start}] s"

# Extract the routed wires and time both modes on them
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef [file join $out_dir $design.spef]
read_spef [file join $out_dir $design.spef]
read_modes
report_clock_figures $out_dir
source [file join $flow_dir timing.tcl]

# Report hold and setup on the paths through the new nets
set new_pins {}
foreach name $touched {
    if {[string match mfix_* $name]} {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend new_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set handle [open [file join $out_dir new_paths.rpt] w]
foreach scene {ss ff} {
    foreach kind {min max} {
        with_output_to_variable text [list report_checks -path_delay $kind -corner $scene -through $new_pins \
            -group_path_count 10 -endpoint_path_count 1 -fields {slew cap}]
        puts $handle $text
        with_output_to_variable text [list report_checks -path_delay $kind -corner $scene -through $new_pins \
            -group_path_count 40 -endpoint_path_count 1 -format end]
        puts $handle $text
    }
}
close $handle
foreach scene {ss ff} {
    set hold [worst_slack -min -corner $scene]
    puts [format "mfix: design hold WNS at %s %.1f ps" $scene $hold]
}
puts "mfix: paths through the new nets in [file join $out_dir new_paths.rpt]"
puts "mfix: done in [expr {[clock seconds] - $stage_start}] s"
