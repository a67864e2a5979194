# SRAM clock taps

# Return each tree buffer on the free branches of a clock net with the arrival at its input
# The SRAM clock buffers are of the tree's cells too, and are left out by name.
proc free_tree_buffers {clock_net scene} {
    global cts_buffers cts_root_buffer
    set found {}
    set nets [list $clock_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [concat $cts_buffers $cts_root_buffer]
                    || [string match macro_clock_buffer_* [$inst getName]]} {
                    continue
                }
                lappend found [list $inst [clock_arrival [get_pins [$inst getName]/A] $scene]]
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set nets $next
    }
    return $found
}

# Return the arrival at each SRAM clock pin and the delay behind its tap
proc measure_macro_clocks {hangings scene} {
    global macro_clock_pin
    estimate_parasitics -placement
    set found {}
    foreach hanging $hangings {
        lassign $hanging iterm buffer
        set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/$macro_clock_pin] $scene]
        set tap_arrival [clock_arrival [get_pins [$buffer getName]/A] $scene]
        lappend found [list $arrival [expr {$arrival - $tap_arrival}]]
    }
    return $found
}

# Feed each SRAM clock buffer from a tree buffer's input near its SRAM, to clock the SRAM at the target
# A tap is picked within reach of the SRAM pin, early rather than late, and
# again with the delay measured behind it. The buffer stands beside its tap,
# so that the long wire to the SRAM loads no net of the register tree. It is
# then made weaker where the SRAM is still early, because the tree's levels
# lie 25 to 50 ps apart.
proc hang_macro_clocks {hangings clock_net target scene} {
    global macro_clock_buffers macro_clock_delay macro_clock_reach macro_clock_tolerance macro_clock_rounds
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set taps [free_tree_buffers $clock_net $scene]
    set strongest [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]]

    # List the taps within reach of each SRAM pin, and further ones until one is early enough
    set reachable {}
    foreach hanging $hangings {
        lassign $hanging iterm buffer
        $buffer swapMaster $strongest
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set ranked {}
        foreach tap $taps {
            lassign [[lindex $tap 0] getLocation] x y
            lappend ranked [list [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] {*}$tap]
        }
        set ranked [lsort -real -index 0 $ranked]
        set within {}
        set early_enough 0
        foreach candidate $ranked {
            lassign $candidate distance inst arrival
            if {$distance > $macro_clock_reach && $early_enough} {
                break
            }
            lappend within [list $inst $arrival]
            if {$arrival + 3.0 * $macro_clock_delay <= $target} {
                set early_enough 1
            }
        }
        lappend reachable $within
    }

    set behinds [lrepeat [llength $hangings] $macro_clock_delay]
    set chosen [lrepeat [llength $hangings] {}]
    for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
        set changed 0
        set index 0
        foreach hanging $hangings within $reachable behind $behinds tap $chosen {
            lassign $hanging iterm buffer
            set best ""
            set best_cost 1e9
            foreach candidate $within {
                lassign $candidate inst arrival
                set early [expr {$target - $arrival - $behind}]
                set cost [expr {$early >= -$macro_clock_tolerance ? $early : 4.0 * abs($early)}]
                if {$cost < $best_cost} {
                    set best $inst
                    set best_cost $cost
                }
            }
            if {$best ne $tap} {
                set input [$buffer findITerm A]
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect [[$best findITerm A] getNet]
                $buffer setLocation {*}[$best getLocation]
                $buffer setPlacementStatus PLACED
                lset chosen $index $best
                set changed 1
            }
            incr index
        }
        if {!$changed} {
            break
        }
        set behinds [lmap result [measure_macro_clocks $hangings $scene] {lindex $result 1}]
    }

    # Weaken the buffers of SRAMs that are still early, one size at a time, and take back a swap that made one late
    set measured [measure_macro_clocks $hangings $scene]
    set settled [lrepeat [llength $hangings] 0]
    foreach size [lrange $macro_clock_buffers 1 end] {
        set master [[ord::get_db] findMaster $size]
        set swapped {}
        set index 0
        foreach hanging $hangings result $measured done $settled {
            set buffer [lindex $hanging 1]
            if {!$done && [lindex $result 0] < $target - $macro_clock_tolerance} {
                lappend swapped [list $index [$buffer getMaster]]
                $buffer swapMaster $master
            }
            incr index
        }
        if {![llength $swapped]} {
            break
        }
        set measured [measure_macro_clocks $hangings $scene]
        set undone 0
        foreach pair $swapped {
            lassign $pair index old_master
            if {[lindex $measured $index 0] > $target + $macro_clock_tolerance} {
                [lindex $hangings $index 1] swapMaster $old_master
                lset settled $index 1
                set undone 1
            }
        }
        if {$undone} {
            set measured [measure_macro_clocks $hangings $scene]
        }
    }

    foreach hanging $hangings result $measured {
        lassign $hanging iterm buffer
        puts [format "cts: %s on %s through %s, %.1f ps at %s against %.1f ps aimed" [[$iterm getInst] getName] \
            [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] [lindex $result 0] $scene $target]
    }
}

# Keep the repairs off the SRAM clock buffers and their nets, or let the taps be changed again
proc protect_macro_clocks {hangings protect} {
    foreach hanging $hangings {
        lassign $hanging iterm buffer
        set objects [list [get_cells [$buffer getName]] [get_nets [[$iterm getNet] getName]]]
        foreach object $objects {
            if {$protect} {
                set_dont_touch $object
            } else {
                unset_dont_touch $object
            }
        }
    }
}
