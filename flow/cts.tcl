# Clock tree stage

source [file join [file dirname [file normalize [info script]]] open.tcl]
source [file join $flow_dir clocks.tcl]
source [file join $flow_dir macro_clocks.tcl]
set stage_start [clock seconds]
set stage cts
set out_dir [file join $::env(LAYOUT_BUILD) cts]
file mkdir $out_dir

read_db [file join $::env(LAYOUT_BUILD) place $design.odb]
set mode func
set constraints_file $::env(LAYOUT_SDC)
source [file join $flow_dir constraints.tcl]
set_dont_use $place_dont_use

# Take the SRAM clock pins off the core clock
# An SRAM clocked through a gate of its own keeps the gate: the gate goes
# beside the SRAM's clock pin, and the gate's clock pin is taken off the core
# clock in place of the SRAM's, to be hung after the tree as below.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $cts_clock_port] getNet]
set macro_clock_pins {}
set macro_gates_moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    set hung $iterm
    set gate ""
    if {[$iterm getNet] ne $clock_net} {
        set gate [macro_clock_gate $iterm $clock_net]
        if {$gate eq ""} {
            error "cts: [$inst getName] is clocked neither straight from $cts_clock_port nor by a gate of its own"
        }
        set hung [gate_clock_pin $gate $clock_net]
        place_beside_pin $gate $iterm
        [$iterm getNet] setSigType CLOCK
        incr macro_gates_moved
    }
    $hung disconnect
    lappend macro_clock_pins [list $hung $iterm $gate]
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off $cts_clock_port, $macro_gates_moved of them through a gate beside the pin"

# Build the register trees with clock wires priced on the trunk layer
set_wire_rc -clock -layer $cts_wire_layer
run_hook cts_start

# Where the build lists choices of tree settings, build the tree with each in
# turn until one has its mean register arrival at or below the given latest
# at SS and at FF. The tree builder's latency on one placement moves by tens
# of ps between settings with no trend, and the root balance that follows can
# only add delay. Each build replaces the one before it.
if {[info exists cts_tree_choices]} {
    lassign $cts_tree_latest latest_slow latest_fast
    foreach choice $cts_tree_choices {
        clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -apply_ndr none \
            {*}$cts_options {*}$choice
        estimate_parasitics -placement
        set slow_mean [mean_register_arrival $cts_clock_port ss]
        set fast_mean [mean_register_arrival $cts_clock_port ff]
        puts [format "cts: tree with {%s}, mean arrival %.1f ps at ss and %.1f ps at ff against %.1f and %.1f ps at the latest" \
            $choice $slow_mean $fast_mean $latest_slow $latest_fast]
        if {$slow_mean <= $latest_slow && $fast_mean <= $latest_fast} {
            break
        }
    }
} else {
    clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -apply_ndr none {*}$cts_options
}
report_cts -out_file [file join $out_dir cts.rpt]
puts "cts: tree built after [expr {[clock seconds] - $stage_start}] s"

# Put the trunks, the clock nets that reach no register, on the rule of double spacing
set trunk_layers [join $routing_layers_clock :]
create_ndr -name clock_trunk \
    -width [list M1:M4 *1 $trunk_layers [dict get $cts_trunk_rule width]] \
    -spacing [list M1:M4 *1 $trunk_layers [dict get $cts_trunk_rule spacing]]
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set drives_clock 0
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "cts: $trunk_count trunk nets on the rule $cts_trunk_rule"

# Hang each SRAM clock pin on a buffer of its own, ahead of the registers' mean arrival
set ::clock_tree_built 1
set hangings {}
set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm sink gate
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend hangings [list $iterm $buffer $sink $gate]
    incr index
}
estimate_parasitics -placement
aim_macro_clocks $hangings $clock_net ss
global_connect

# Read both modes against the tree
source [file join $flow_dir modes.tcl]
set_dont_use $place_dont_use
estimate_parasitics -placement
read_modes

protect_macro_clocks $hangings 1

# Put a buffer between each data port and its logic
# The timer leaves out the ports held by case analysis, which never switch.
buffer_ports -inputs -outputs
run_hook cts_ports

# Repair setup with the placement's wire estimates
source [file join $flow_dir area.tcl]
hold_scan_enable 0
repair_design
hold_scan_enable 1
repair_timing -setup -setup_margin $repair_setup_margin
puts "cts: setup repaired after [expr {[clock seconds] - $stage_start}] s"

# Aim the SRAM clocks again, because setup repair changes the tree a little
protect_macro_clocks $hangings 0
aim_macro_clocks $hangings $clock_net ss
protect_macro_clocks $hangings 1

# Repair hold, and then setup where the hold cells took it
read_modes
repair_timing -hold -hold_margin $repair_hold_margin
puts "cts: hold repaired after [expr {[clock seconds] - $stage_start}] s"
repair_timing -setup -setup_margin $repair_setup_margin
puts "cts: setup repaired again after [expr {[clock seconds] - $stage_start}] s"
run_hook cts_repaired

# Legalize the tree and the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join $flow_dir area.tcl]

# Write the database before the reports
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]

report_clock_figures $out_dir
source [file join $flow_dir timing.tcl]
puts "cts: done in [expr {[clock seconds] - $stage_start}] s"
