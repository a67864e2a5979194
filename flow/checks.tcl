# Layout checks

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults 0

# Check that every macro is fixed inside the core, unturned and apart
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "checks: macro $name is not fixed ([$inst getPlacementStatus])"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        puts "checks: macro $name is turned by 90 degrees ([$inst getOrient])"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "checks: macro $name leaves the core"
        incr faults
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            puts "checks: macro $name overlaps $other"
            incr faults
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checks: [expr {[llength $boxes] / 2}] macros looked at"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [$iterm getSigType]} {
                if {$open_supplies < 10} {
                    puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
                }
                incr open_supplies
            }
        }
    }
}
puts "checks: $open_supplies supply pins off their nets"
incr faults $open_supplies

if {$faults} {
    error "checks: $faults faults in the macros and supplies"
}

# Check the grid and the legality of the placement
check_power_grid -net $pdn_power_net
check_power_grid -net $pdn_ground_net
check_placement -verbose
