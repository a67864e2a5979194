# Clock arrival at one corner

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir outlines $::env(LAYOUT_OUTLINE).tcl]
source [file join $flow_dir clocks.tcl]
set_thread_count $::env(CHECK_THREADS)
set run_start [clock milliseconds]

# Check the inputs before anything is read
set corner [string tolower $::env(ARRIVAL_CORNER)]
if {$corner ni {ss tt ff}} {
    error "clock_arrival: FAIL, corner $::env(ARRIVAL_CORNER) is not one of SS, TT and FF"
}
set lib_variable LIB_[string toupper $corner]
if {![info exists ::env($lib_variable)] || [string trim $::env($lib_variable)] eq ""} {
    error "clock_arrival: FAIL, $lib_variable is not set"
}
set database $::env(ARRIVAL_DB)
set spef $::env(ARRIVAL_SPEF)
foreach {kind file} [list database $database parasitics $spef constraints $::env(LAYOUT_SDC)] {
    if {![file isfile $file]} {
        error "clock_arrival: FAIL, no $kind file $file"
    }
}
set out_dir $::env(ARRIVAL_DIR)
file mkdir $out_dir

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}

# Load this corner alone
# Each corner is measured in a session of its own, because plain OpenSTA timed
# FF with the SS pin loads when both corners were loaded together.
define_corners $corner
foreach lib [concat $::env($lib_variable) $::env(MACRO_LIB)] {
    read_liberty -corner $corner $lib
}
puts "clock_arrival: corner $corner from $lib_variable"

# Read the layout
puts "clock_arrival: reading $database"
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# Refuse a layout whose clock ports still drive registers
foreach port $report_clocks {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            error "clock_arrival: FAIL, $port drives [[$iterm getInst] getName] directly, the layout has no clock tree"
        }
    }
}
set ::clock_tree_built 1

# Annotate the extracted wires ahead of the constraints
# The kit's extraction rules hold a single process corner, and the final stage
# writes one SPEF from them, so that file serves every library corner.
read_spef $spef
puts "clock_arrival: parasitics from $spef"

# Read the functional constraints
set mode func
set constraints_file $::env(LAYOUT_SDC)
source [file join $flow_dir constraints.tcl]

# Find the registers on the data ports' paths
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

# Measure each clock at its registers
set rows {}
foreach clock_name $report_clocks {
    set pins [register_clock_pins [get_clocks $clock_name]]
    if {[llength $pins] == 0} {
        error "clock_arrival: FAIL, $clock_name reaches no register"
    }
    set times {}
    set port_times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        lappend times $time
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
            lappend port_times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set offset 0.0
    foreach time $port_times {
        set offset [expr {max($offset, abs($time - $mean))}]
    }
    lappend rows [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%d\t%.3f" $clock_name [string toupper $corner] \
        [llength $times] $mean $earliest $latest [llength $port_times] $offset]
    puts [format "clock_arrival: %s at %s, mean %.2f ps over %d registers (%.2f to %.2f), %d port registers within %.2f ps of the mean" \
        $clock_name [string toupper $corner] $mean [llength $times] $earliest $latest [llength $port_times] $offset]
}

# Measure the rising arrival at each SRAM clock pin
set macro_rows {}
foreach master $macro_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
        set pin [get_pins [get_full_name $cell]/$macro_clock_pin]
        set time [clock_arrival $pin $corner]
        lappend macro_rows [format "%s\t%s\t%.3f" [get_full_name $pin] [string toupper $corner] $time]
        puts [format "clock_arrival: %s at %s, %.2f ps" [get_full_name $pin] [string toupper $corner] $time]
    }
}
if {[llength $macro_rows] == 0} {
    error "clock_arrival: FAIL, no SRAM clock pin found"
}

# Write the tables once every clock and SRAM pin is measured
set table [file join $out_dir clock_arrival_$corner.tsv]
set handle [open $table w]
puts $handle "clock\tcorner\tregisters\tmean_ps\tearliest_ps\tlatest_ps\tport_registers\tport_offset_ps"
puts $handle [join $rows \n]
close $handle
set macro_table [file join $out_dir clock_macro_$corner.tsv]
set handle [open $macro_table w]
puts $handle "pin\tcorner\tarrival_ps"
puts $handle [join $macro_rows \n]
close $handle
puts [format "clock_arrival: tables in %s and %s after %.1f s" $table $macro_table \
    [expr {([clock milliseconds] - $run_start) / 1000.0}]]
