# Fix in a few cells on a routed layout

source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir clocks.tcl]
set stage_start [clock seconds]
set stage route
set out_dir [file join $::env(LAYOUT_BUILD) route]
file mkdir $out_dir
set_thread_count $route_thread_count

read_db [file join $::env(SFIX_BASE) final $design.odb]
source [file join $flow_dir modes.tcl]
set block [ord::get_db_block]

# Take the fill out, so that the ECO stage can place its repairs; the finish stage fills again
set cells_before [llength [$block getInsts]]
remove_fillers
puts "sfix: [expr {$cells_before - [llength [$block getInsts]]}] fill cells taken out"

# Return, for each net, its pins with their cells' places
proc pin_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getId] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Add a cell at a place in um, for the legalizer to settle
proc sfix_cell {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "sfix: no master $master_name, or $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::sfix_new $name
}

# Mapping commands
proc mfix_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "sfix: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Give a spare flop the name of the register that it becomes
proc sfix_rename {old new} {
    set inst [[ord::get_db_block] findInst $old]
    if {$inst eq "NULL" || ![$inst rename $new]} {
        error "sfix: cannot rename $old to $new"
    }
}

# A spare that takes part in the fix becomes ordinary logic, which the ECO
# stage may size, so its don't-touch is lifted for good. Nets keep theirs.
proc mfix_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "sfix: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "sfix: no pin $inst_name/$pin or no net $net_name"
    }
    $inst setDoNotTouch 0
    foreach object [list $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::sfix_untouched $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr ::sfix_connections
}

set signatures [pin_signatures $block]
set base_nets [dict size $signatures]

# Add the cells and reconnect the pins, pricing the new nets by their global routes
global_route -start_incremental
set sfix_connections 0
set sfix_new {}
set sfix_untouched {}
source $::env(SFIX_CONNECT)
foreach object [lsort -unique $sfix_untouched] {
    $object setDoNotTouch 1
}
global_connect

# Settle the new cells into the rows beside their registers, every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sfix_new [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
puts "sfix: [llength $sfix_new] cells added and $sfix_connections connections made after [expr {[clock seconds] - $stage_start}] s"

# Take the wires off each net whose pins changed, so that the router lays it again
set touched {}
dict for {name pins} [pin_signatures $block] {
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
puts "sfix: [llength $touched] nets to route, [expr {[dict size [pin_signatures $block]] - $base_nets}] of them new"

# Route the touched nets
set drc_report [file join $out_dir drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "sfix: routed after [expr {[clock seconds] - $stage_start}] s, $markers violations left, listed in $drc_report"

# Write the routed database for the ECO stage
write_db [file join $out_dir $design.odb]
puts "sfix: done in [expr {[clock seconds] - $stage_start}] s"
