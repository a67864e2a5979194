# Both modes with a built tree

# Read the functional constraints into the slow and fast scenes
# Port budgets now follow the tree, because the constraints take the
# register nearest the mean arrival as the reference of every port delay.
set ::clock_tree_built 1
set_mode func
set mode func
set constraints_file $::env(LAYOUT_SDC)
source [file join $flow_dir constraints.tcl]

# Give shift mode scenes of its own and read its constraints
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $::env(LIB_SS) $::env(MACRO_LIB)]
define_scene shift_ff -mode shift -liberty [concat $::env(LIB_FF) $::env(MACRO_LIB)]
set mode shift
set constraints_file $::env(LAYOUT_SHIFT_SDC)
source [file join $flow_dir constraints.tcl]
set_mode func

# Price the clock wires on the trunk layer again, which the kit's values replaced
set_wire_rc -clock -layer $cts_wire_layer

# Free the scan enable of its case analysis, or hold it again
# The timer gives the nets of a constant no slew, while sign-off still holds
# them to their limits, so the scan-enable tree is repaired and reported free.
proc hold_scan_enable {hold} {
    global scan_enable_port scan_enable_modes
    foreach {mode_name value} $scan_enable_modes {
        set_mode $mode_name
        if {$hold} {
            set_case_analysis $value [get_ports $scan_enable_port]
        } else {
            unset_case_analysis [get_ports $scan_enable_port]
        }
    }
    set_mode func
}
