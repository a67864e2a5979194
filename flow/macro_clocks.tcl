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

# Return the gate that clocks an SRAM pin alone from the given clock net, or nothing
proc macro_clock_gate {iterm clock_net} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set drivers {}
    set sinks 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        } elseif {[$pin isInputSignal]} {
            incr sinks
        }
    }
    if {[llength $drivers] != 1 || $sinks != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    set gate [lindex $drivers 0]
    if {[gate_clock_pin $gate $clock_net] eq ""} {
        return ""
    }
    return $gate
}

# Return the gate's input pin on the clock net, or nothing
proc gate_clock_pin {gate clock_net} {
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] eq $clock_net} {
            return $pin
        }
    }
    return ""
}

# Put a cell just outside the macro edge nearest to one of the macro's pins, level with the pin
proc place_beside_pin {inst iterm} {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [[$iterm getInst] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set edges [list \
        [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $width}] [expr {$pin_y - $height / 2}]] \
        [list [expr {[$macro_box xMax] - $pin_x}] [$macro_box xMax] [expr {$pin_y - $height / 2}]] \
        [list [expr {$pin_y - [$macro_box yMin]}] [expr {$pin_x - $width / 2}] [expr {[$macro_box yMin] - $height}]] \
        [list [expr {[$macro_box yMax] - $pin_y}] [expr {$pin_x - $width / 2}] [$macro_box yMax]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "cts: %s put beside %s/%s at (%.2f, %.2f) um" [$inst getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Return the arrival aimed at for each SRAM clock pin: the registers' mean
# arrival less the lead of the SRAM, given in macro_clock_leads by instance
# name where that dictionary names it, and macro_clock_lead otherwise
proc macro_clock_targets {hangings scene} {
    global cts_clock_port macro_clock_lead
    set mean [mean_register_arrival $cts_clock_port $scene]
    set targets {}
    foreach hanging $hangings {
        set name [[[lindex $hanging 2] getInst] getName]
        set lead $macro_clock_lead
        if {[info exists ::macro_clock_leads] && [dict exists $::macro_clock_leads $name]} {
            set lead [dict get $::macro_clock_leads $name]
        }
        lappend targets [expr {$mean - $lead}]
    }
    return $targets
}

# Aim the SRAM clocks: gated SRAMs by trial, and the others as the base layouts do
proc aim_macro_clocks {hangings clock_net scene} {
    set targets [macro_clock_targets $hangings $scene]
    if {[lindex $hangings 0 3] ne ""} {
        aim_gated_macro_clocks $hangings $clock_net $targets $scene
    } else {
        hang_macro_clocks $hangings $clock_net $targets $scene
    }
}

# Return the arrival at each SRAM clock pin and the delay behind its tap
# Each hanging lists the pin that its buffer drives, the buffer, the SRAM's
# clock pin and the SRAM's gate, if it has one.
proc measure_macro_clocks {hangings scene} {
    global macro_clock_pin
    estimate_parasitics -placement
    set found {}
    foreach hanging $hangings {
        lassign $hanging iterm buffer sink
        set arrival [clock_arrival [get_pins [[$sink getInst] getName]/$macro_clock_pin] $scene]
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
proc hang_macro_clocks {hangings clock_net targets scene} {
    global macro_clock_buffers macro_clock_delay macro_clock_reach macro_clock_tolerance macro_clock_rounds
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set taps [free_tree_buffers $clock_net $scene]
    set strongest [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]]

    # List the taps within reach of each SRAM pin, and further ones until one is early enough
    set reachable {}
    foreach hanging $hangings target $targets {
        lassign $hanging iterm buffer sink
        $buffer swapMaster $strongest
        set box [$sink getBBox]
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
        foreach hanging $hangings within $reachable behind $behinds tap $chosen target $targets {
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
        foreach hanging $hangings result $measured done $settled target $targets {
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
            if {[lindex $measured $index 0] > [lindex $targets $index] + $macro_clock_tolerance} {
                [lindex $hangings $index 1] swapMaster $old_master
                lset settled $index 1
                set undone 1
            }
        }
        if {$undone} {
            set measured [measure_macro_clocks $hangings $scene]
        }
    }

    foreach hanging $hangings result $measured target $targets {
        lassign $hanging iterm buffer sink
        puts [format "cts: %s on %s through %s, %.1f ps at %s against %.1f ps aimed" [[$sink getInst] getName] \
            [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] [lindex $result 0] $scene $target]
    }
}

# Keep the repairs off the SRAM clock buffers and their nets, or let the taps be changed again
proc protect_macro_clocks {hangings protect} {
    foreach hanging $hangings {
        lassign $hanging iterm buffer sink gate
        set objects [list [get_cells [$buffer getName]] [get_nets [[$iterm getNet] getName]]]
        if {$gate ne ""} {
            lappend objects [get_cells [$gate getName]] [get_nets [[$sink getNet] getName]]
        }
        foreach object $objects {
            if {$protect} {
                set_dont_touch $object
            } else {
                unset_dont_touch $object
            }
        }
    }
}

# Hang each gated SRAM clock on the tap, buffer and gate that come nearest its targets
# An SRAM clocked through a gate of its own sits behind the buffer, the long
# wire and the gate, so the tap must come earlier by all three. Taps of the
# tree's levels whose arrival leaves room for that path are tried, the
# nearest of each band of arrival, each with the strongest buffer, and the
# best three of them again with
# each buffer and gate size. Where macro_gate_leads gives an SRAM its leads
# ahead of the registers' mean at SS and FF, a trial is judged on the larger
# miss of the two. The aims lie macro_gate_early ps ahead of the targets,
# because the trim on the routed database can slow an SRAM clock far more
# than it can speed it up. Every trial is timed on the placement's wire
# estimates. The clock port's own net is never a tap, so that the root stays
# free for the tree's balance.
proc aim_gated_macro_clocks {hangings clock_net targets scene} {
    global macro_gate_buffers macro_gate_cells macro_gate_taps macro_gate_behind macro_gate_early macro_clock_pin cts_clock_port
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set taps {}
    foreach tap [free_tree_buffers $clock_net $scene] {
        if {[[[lindex $tap 0] findITerm A] getNet] ne $clock_net} {
            lappend taps $tap
        }
    }
    lassign $macro_gate_behind least most
    set strongest [lindex $macro_gate_buffers 0]
    set fast_mean [mean_register_arrival $cts_clock_port ff]
    set slow_mean [mean_register_arrival $cts_clock_port $scene]
    foreach hanging $hangings target $targets {
        lassign $hanging iterm buffer sink gate
        set name [[$sink getInst] getName]
        set pin [get_pins $name/$macro_clock_pin]
        set target [expr {$target - $macro_gate_early}]
        set aims [list $target]
        if {[info exists ::macro_gate_leads] && [dict exists $::macro_gate_leads $name]} {
            lassign [dict get $::macro_gate_leads $name] slow_lead fast_lead
            set target [expr {$slow_mean - $slow_lead - $macro_gate_early}]
            set aims [list $target [expr {$fast_mean - $fast_lead - $macro_gate_early}]]
        }
        set gate_master [[$gate getMaster] getName]

        # Rank the taps whose arrival leaves room for the path behind them
        set ranked {}
        foreach tap $taps {
            lassign $tap inst arrival
            if {$arrival < $target - $most || $arrival > $target - $least} {
                continue
            }
            lassign [$inst getLocation] x y
            set box [$sink getBBox]
            set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
            lappend ranked [list $distance $inst $arrival]
        }
        set ranked [nearest_by_arrival $ranked $target $least $most]
        if {![llength $ranked]} {
            error "cts: no tap arrives between [expr {$target - $most}] and [expr {$target - $least}] ps for $name"
        }

        # Try each tap with the strongest buffer and the gate as it is
        set trials {}
        foreach candidate $ranked {
            set tap [lindex $candidate 1]
            set arrivals [gated_trial $iterm $buffer $gate $tap $strongest $gate_master $pin $scene [llength $aims]]
            lappend trials [list [gated_miss $arrivals $aims] $tap $strongest $gate_master $arrivals]
        }

        # Try the three nearest the targets with every buffer and gate size
        foreach trial [lrange [lsort -real -index 0 $trials] 0 2] {
            set tap [lindex $trial 1]
            foreach master $macro_gate_buffers {
                foreach cell $macro_gate_cells {
                    if {$master eq $strongest && $cell eq $gate_master} {
                        continue
                    }
                    set arrivals [gated_trial $iterm $buffer $gate $tap $master $cell $pin $scene [llength $aims]]
                    lappend trials [list [gated_miss $arrivals $aims] $tap $master $cell $arrivals]
                }
            }
        }
        lassign [lindex [lsort -real -index 0 $trials] 0] miss tap master cell arrivals
        set arrivals [gated_trial $iterm $buffer $gate $tap $master $cell $pin $scene [llength $aims]]
        puts [format "cts: %s on %s through %s and %s, %s ps against %s ps aimed (%s, ff), best of %d trials" \
            $name [[[$tap findITerm A] getNet] getName] $master $cell [join [lmap value $arrivals {format %.1f $value}] /] \
            [join [lmap value $aims {format %.1f $value}] /] $scene [llength $trials]]
    }
}

# Return the nearest taps of each band of arrival ahead of the target
# Taps early enough for a far SRAM often lie further off than the late
# ones beside it, so each 20 ps band keeps its own macro_gate_taps nearest.
proc nearest_by_arrival {ranked target least most} {
    global macro_gate_taps
    set bands [dict create]
    foreach entry [lsort -real -index 0 $ranked] {
        set band [expr {int(($target - [lindex $entry 2] - $least) / 20.0)}]
        if {![dict exists $bands $band] || [llength [dict get $bands $band]] < $macro_gate_taps} {
            dict lappend bands $band $entry
        }
    }
    set kept {}
    foreach band [lsort -integer [dict keys $bands]] {
        lappend kept {*}[dict get $bands $band]
    }
    return $kept
}

# Return the larger miss of the arrivals against their aims
proc gated_miss {arrivals aims} {
    set miss 0.0
    foreach arrival $arrivals aim $aims {
        set miss [expr {max($miss, abs($arrival - $aim))}]
    }
    return $miss
}

# Connect a gated SRAM's buffer to a tap beside it, size the buffer and the gate, and return the SRAM pin's arrivals
proc gated_trial {iterm buffer gate tap master cell pin scene count} {
    set input [$buffer findITerm A]
    set net [[$tap findITerm A] getNet]
    if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        $buffer setLocation {*}[$tap getLocation]
        $buffer setPlacementStatus PLACED
    }
    if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    if {[[$gate getMaster] getName] ne $cell} {
        $gate swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    set arrivals [list [clock_arrival $pin $scene]]
    if {$count > 1} {
        lappend arrivals [clock_arrival $pin ff]
    }
    return $arrivals
}
