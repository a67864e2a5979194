# Power grid

# Connect the supply pins
add_global_connection -net $pdn_power_net -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_ground_net -pin_pattern {^VSS$} -ground
global_connect

# Define the grid, with extra M9 straps given as a list of net and centre x in um
proc define_grid {extra_straps} {
    global pdn_power_net pdn_ground_net pdn_pin_layer pdn_rail_layers pdn_rail_width pdn_ring \
        pdn_strap_m9 pdn_strap_m8 pdn_cut_pitch pdn_stack_columns pdn_macro_stack_columns \
        macro_masters pdn_macro_halo core_x0 pdn_end_strap_width
    set_voltage_domain -name CORE -power $pdn_power_net -ground $pdn_ground_net

    # Rails on M1 and M2, a ring on M8 and M9 in the core margin, straps on M9
    # Keep horizontal M8 straps off the rows, because the stacks of one net keep
    # well clear of an M8 strap of the other, which would cut off the rails beneath.
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
    foreach layer $pdn_rail_layers {
        add_pdn_stripe -grid core -layer $layer -width $pdn_rail_width -followpins
    }
    add_pdn_ring -grid core -layers {M8 M9} -widths [dict get $pdn_ring width] \
        -spacings [dict get $pdn_ring spacing] -core_offsets [dict get $pdn_ring offset]
    add_pdn_stripe -grid core -layer M9 -width [dict get $pdn_strap_m9 width] \
        -pitch [dict get $pdn_strap_m9 pitch] -offset [dict get $pdn_strap_m9 offset] -extend_to_core_ring

    # Single straps of one net, each centred where the row ends need it
    foreach {net centre} $extra_straps {
        add_pdn_stripe -grid core -layer M9 -width $pdn_end_strap_width -nets $net \
            -pitch [dict get $pdn_strap_m9 pitch] -number_of_straps 1 \
            -offset [format %.3f [expr {$centre - $core_x0}]] -extend_to_core_ring
    }

    # Join the rails, straps and ring
    # Space the cuts wider than the generator would, because its default arrays
    # break the V6 and V8 spacing rules of the kit. Keep each stack two cuts wide,
    # so that it blocks little of M3, M5 and M7 under the strap.
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn_cut_pitch -max_columns $pdn_stack_columns
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch

    # Strap the macros on M8 and drop stacks to their supply pins on M4
    # Keep the grid's halo inside the row cut, or the last rail beside a macro
    # gets no stack.
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $pdn_macro_halo
    add_pdn_stripe -grid macros -layer M8 -width [dict get $pdn_strap_m8 width] \
        -pitch [dict get $pdn_strap_m8 pitch] -offset [dict get $pdn_strap_m8 offset]
    add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $pdn_cut_pitch -max_columns $pdn_macro_stack_columns
    add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $pdn_cut_pitch
}

# Return the centres and nets of the M9 straps, as a list of net, x0 and x1 in um
proc m9_straps {} {
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                # Only straps that cross the rows, not the ring's sides
                if {[$box yMax] - [$box yMin] < [$core dy] / 2 || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
                    continue
                }
                lappend straps [list [$net getName] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
            }
        }
    }
    return $straps
}

# Return the row ends that have no strap of a net within reach inside the row,
# as a list of side, end x and net
proc unserved_row_ends {reach} {
    global pdn_power_net pdn_ground_net
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set ends [list west [format %.3f [expr {[$box xMin] / $dbu}]]] 1
        dict set ends [list east [format %.3f [expr {[$box xMax] / $dbu}]]] 1
    }
    set straps [m9_straps]
    set unserved {}
    # Take the outermost ends first on each side, so that a strap placed for an
    # end further in cannot take the only room left for one further out
    set west [lsort -real -increasing -index 1 [lsearch -all -inline -index 0 [dict keys $ends] west]]
    set east [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 [dict keys $ends] east]]
    foreach end [concat $west $east] {
        lassign $end side x
        foreach net [list $pdn_power_net $pdn_ground_net] {
            set served 0
            foreach strap $straps {
                lassign $strap name x0 x1
                if {$name ne $net} {
                    continue
                }
                set centre [expr {($x0 + $x1) / 2.0}]
                if {($side eq "west" && $centre >= $x && $centre <= $x + $reach)
                    || ($side eq "east" && $centre <= $x && $centre >= $x - $reach)} {
                    set served 1
                }
            }
            if {!$served} {
                lappend unserved [list $side $x $net]
            }
        }
    }
    return $unserved
}

# Place a strap for each unserved row end, as near the end inside the row as
# it can stand clear of every other M9 strap by the given gap
proc end_straps {unserved reach gap} {
    global pdn_end_strap_width core_x1
    set width $pdn_end_strap_width
    set taken [lmap strap [m9_straps] {lrange $strap 1 2}]
    set added {}
    foreach end $unserved {
        lassign $end side x net
        set step [expr {$side eq "west" ? 1.0 : -1.0}]

        # Skip an end that a strap added for a nearby end already serves
        set served 0
        foreach {other centre} $added {
            set inward [expr {$step * ($centre - $x)}]
            if {$other eq $net && $inward >= 0.0 && $inward <= $reach} {
                set served 1
            }
        }
        if {$served} {
            puts [format "pdn: %s row end at %.2f um is served by a %s strap added for another end" $side $x $net]
            continue
        }
        set placed 0
        # Search inward in steps of 20 nm
        for {set offset [expr {$width / 2.0 + 0.05}]} {$offset <= $reach} {set offset [expr {$offset + 0.02}]} {
            set centre [expr {$x + $step * $offset}]
            set x0 [expr {$centre - $width / 2.0}]
            set x1 [expr {$centre + $width / 2.0}]
            # The grid generator wants the centre plus the whole width inside the core
            set clear [expr {$centre + $width <= $core_x1}]
            foreach box $taken {
                lassign $box other0 other1
                if {$x1 + $gap > $other0 && $x0 - $gap < $other1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend added $net [format %.3f $centre]
                lappend taken [list $x0 $x1]
                puts [format "pdn: %s row end at %.2f um gets a %s strap at %.2f um" $side $x $net $centre]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error [format "pdn: no room for a %s strap within %.1f um of the %s row end at %.2f um" $net $reach $side $x]
        }
    }
    return $added
}

define_grid {}
pdngen

# Reinforce the row ends that the regular straps leave far from a stack of
# either net: rows beside a macro's halo and at the core's east edge are fed
# from one side only, and the drop grows with that length.
if {$pdn_end_strap_reach ne ""} {
    set unserved [unserved_row_ends $pdn_end_strap_reach]
    puts "pdn: [llength $unserved] row ends of one net without a strap within $pdn_end_strap_reach um"
    if {[llength $unserved]} {
        set extra [end_straps $unserved $pdn_end_strap_reach $pdn_end_strap_gap]
        pdngen -ripup
        pdngen -reset
        define_grid $extra
        pdngen
        set left [unserved_row_ends $pdn_end_strap_reach]

        if {[llength $left]} {
            foreach strap [m9_straps] {
                puts "pdn: M9 strap $strap"
            }
            error "pdn: row ends still without a strap within reach: $left"
        }
        puts "pdn: [expr {[llength $extra] / 2}] end straps added, every row end served"
    }
}

# Check the grid as it stands before placement
check_power_grid -net $pdn_power_net -floorplanning
check_power_grid -net $pdn_ground_net -floorplanning
