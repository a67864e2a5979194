# Clock arrivals

# Return the rising clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "clocks: no rising clock arrival at [get_full_name $pin] in scene $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Return the clock pins of the edge-triggered registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
    global macro_masters
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $macro_masters} {
            continue
        }
        if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Return the mean register arrival of a clock in one scene
proc mean_register_arrival {clock scene} {
    set times [lmap pin [register_clock_pins [get_clocks $clock]] {clock_arrival $pin $scene}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Write insertion delay, skew, the port registers' spread and the SRAM clock lead of each clock and corner
proc report_clock_figures {out_dir} {
    global clock_port_skip report_clocks cts_corners cts_clock_port macro_clock_pin macro_masters

    # Find the registers on port paths by the fanout of the data inputs and the fanin of the outputs
    set data_ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[lsearch -glob $clock_port_skip [get_full_name $port]] < 0} {
            dict lappend data_ports [get_property $port direction] $port
        }
    }
    set port_cells [dict create]
    foreach cell [concat [get_fanout -from [dict get $data_ports input] -endpoints_only -only_cells] \
                         [get_fanin -to [dict get $data_ports output] -startpoints_only -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }

    set clock_report [file join $out_dir clocks.rpt]
    set handle [open $clock_report w]
    puts $handle "pins\tcorner\tsinks\tmean_ps\tearliest_ps\tlatest_ps\tskew_ps\tport_registers\tport_spread_ps\tlead_ps"
    set means [dict create]
    foreach clock_name $report_clocks {
        set pins [register_clock_pins [get_clocks $clock_name]]
        foreach scene $cts_corners {
            set times {}
            set port_times {}
            foreach pin $pins {
                set time [clock_arrival $pin $scene]
                lappend times $time
                if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
                    lappend port_times $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set earliest [tcl::mathfunc::min {*}$times]
            set latest [tcl::mathfunc::max {*}$times]
            set spread 0.0
            foreach time $port_times {
                set spread [expr {max($spread, abs($time - $mean))}]
            }
            dict set means $clock_name $scene $mean
            puts $handle [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t" $clock_name $scene [llength $times] \
                $mean $earliest $latest [expr {$latest - $earliest}] [llength $port_times] $spread]
            puts [format "clocks: %s at %s, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps, %d port registers within %.1f ps of the mean" \
                $clock_name $scene $mean $earliest $latest [expr {$latest - $earliest}] [llength $port_times] $spread]
        }
    }

    # Measure the SRAM clock pins against the registers' mean
    set macros [concat {*}[lmap master $macro_masters {get_cells -filter "ref_name == $master" *}]]
    foreach cell $macros {
        set pin [get_pins [get_full_name $cell]/$macro_clock_pin]
        set leads {}
        foreach scene $cts_corners {
            set lead [expr {[dict get $means $cts_clock_port $scene] - [clock_arrival $pin $scene]}]
            lappend leads [format "%.1f ps at %s" $lead $scene]
            puts $handle [format "%s\t%s\t1\t\t\t\t\t\t\t%.1f" [get_full_name $pin] $scene $lead]
        }
        puts "clocks: [get_full_name $pin] ahead of the mean by [join $leads {, }]"
    }
    close $handle
    puts "clocks: figures in $clock_report"
}
