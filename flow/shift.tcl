# Placed timing in shift mode

source [file join [file dirname [file normalize [info script]]] open.tcl]
set out_dir [file join $::env(LAYOUT_BUILD) place]

read_db [file join $out_dir $design.odb]
set mode shift
set constraints_file $::env(LAYOUT_SHIFT_SDC)
source [file join $flow_dir constraints.tcl]
source [file join $flow_dir reports.tcl]
