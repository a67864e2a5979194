# Both modes with a built tree

# Give shift mode scenes of its own, the corners' scenes staying with func
set ::clock_tree_built 1
set_mode func
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $::env(LIB_SS) $::env(MACRO_LIB)]
define_scene shift_ff -mode shift -liberty [concat $::env(LIB_FF) $::env(MACRO_LIB)]
set_mode func

# Read both modes' constraints, and read them again whenever the parasitics change
# Port budgets follow the tree: the constraints take the register nearest the
# mean clock arrival, on the parasitics loaded at the time, as the reference of
# every port delay. Read before the wires were priced, they took a register
# 5.5 ps later at FF, and hold at the anchor inputs read 8.4 ps where sign-off
# measured 3.2.
proc read_modes {} {
    global flow_dir cts_wire_layer
    foreach {mode_name sdc} [list func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)] {
        set_mode $mode_name
        set ::mode $mode_name
        set ::constraints_file $sdc
        uplevel #0 [list source [file join $flow_dir constraints.tcl]]
    }
    set_mode func

    # Price the clock wires on the trunk layer again, which the kit's values replaced
    set_wire_rc -clock -layer $cts_wire_layer
}
read_modes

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
