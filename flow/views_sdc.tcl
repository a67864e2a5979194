# Hand-off constraints

source [file join [file dirname [file normalize [info script]]] open.tcl]
set final_dir [file join $::env(LAYOUT_BUILD) final]
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
    set out_dir $::env(VIEWS_DIR)
} else {
    set out_dir [file join $::env(LAYOUT_BUILD) views]
}
file mkdir $out_dir

# Read the final layout and its extracted wires
# The wires come ahead of the constraints, because the helper picks its
# register by clock arrivals, which the wires move by several ps.
read_db [file join $final_dir $design.odb]
read_spef [file join $final_dir $design.spef]

# Read both modes with both corners and the wires loaded
# The helper in the SDC picks the register nearest the mean clock arrival at
# every loaded corner. Write from this session, because one file must serve the
# integrating level at SS and at FF, and a session of one corner (such as a
# Liberty view's) would pick the register nearest that corner's mean only.
source [file join $flow_dir modes.tcl]

# Read the wires again, since port loads set after an arrival query are
# timed wrongly until then
read_spef [file join $final_dir $design.spef]

# Find the supply ports, which 'get_ports *' caught in the source
# The netlist has no such ports and a load on one crashes sign-off's timer,
# so their lines are dropped from the written files.
set supply_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports [$bterm getName]
    }
}
set supply_pattern "\\\[get_ports \\{([join $supply_ports |])\\}\\\]"

# Write each mode as the timer resolved it
# The writer names the slow corner's library in every driving cell, which a
# session of the fast corner alone lacks, so the library name is taken off.
foreach mode_name {func shift} {
    set sdc_file [file join $out_dir ${design}_$mode_name.sdc]
    write_sdc -mode $mode_name -digits 6 $sdc_file
    set handle [open $sdc_file]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines $supply_pattern]
    set kept [lmap line $kept {regsub {^(set_driving_cell) -library \S+ } $line {\1 }}]
    set handle [open $sdc_file w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "views: wrote $sdc_file, less [expr {[llength $lines] - [llength $kept]}] lines on the supply ports"
}

# Record the slack of the source constraints, which the hand-off check must reproduce
set figures_file [file join $out_dir ${design}_views_timing.rpt]
set handle [open $figures_file w]
puts $handle "mode\tcorner\tsetup_wns_ps\thold_wns_ps"
foreach {mode_name scene corner} {func ss ss func ff ff shift shift_ss ss shift shift_ff ff} {
    set setup_wns [worst_slack -max -corner $scene]
    set hold_wns [worst_slack -min -corner $scene]
    puts $handle [format "%s\t%s\t%.2f\t%.2f" $mode_name $corner $setup_wns $hold_wns]
    puts [format "views: %-5s at %s, setup WNS %7.2f ps, hold WNS %7.2f ps with the source constraints" \
        $mode_name $corner $setup_wns $hold_wns]
}
close $handle
puts "views: slack in $figures_file"
