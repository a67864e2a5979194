# Slack by path group

source [file join [file dirname [file normalize [info script]]] .. flow open.tcl]
set_thread_count $::env(CHECK_THREADS)

# Read the layout
set database $::env(SLACK_DB)
if {![file isfile $database]} {
    error "slack_report: FAIL, no database $database"
}
puts "slack_report: reading $database"
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# Find whether the clock ports still drive registers directly
set direct_sinks 0
foreach port {clk pclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr direct_sinks
        }
    }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
if {$::clock_tree_built} {
    set clock_note "propagated clocks"
} else {
    set clock_note "ideal clocks, no clock tree ($direct_sinks registers on the clock ports)"
}
puts "slack_report: $clock_note"

# Annotate parasitics
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file isfile $spef]} {
        error "slack_report: FAIL, no parasitics file $spef"
    }
    read_spef $spef
    set parasitics_note "parasitics from $spef"
} else {
    estimate_parasitics -placement
    set parasitics_note "parasitics estimated from the placement"
}
puts "slack_report: $parasitics_note"

# Read the functional constraints once the parasitics are in
# The port delays take the register nearest the mean clock arrival on the
# parasitics loaded at the time as their reference.
set mode func
set constraints_file $::env(LAYOUT_SDC)
source [file join $flow_dir constraints.tcl]

# Collect the groups
set accumulators [get_cells -quiet {u_cov.u_engine.g_lane*.u_lane.acc_re* u_cov.u_engine.g_lane*.u_lane.acc_im*}]
set detector_inputs [get_ports -quiet -filter "direction == input" {m_matrix_* m_cov_*}]
set detector_outputs [get_ports -quiet -filter "direction == output" {m_matrix_* m_cov_*}]
puts "slack_report: [llength $accumulators] accumulator registers, [llength $detector_inputs] detector inputs, [llength $detector_outputs] detector outputs"
set anchor_inputs [get_ports -quiet -filter "direction == input" {s_anchor_*}]
set residual_inputs [get_ports -quiet -filter "direction == input" {s_resid_*}]
set estimator_outputs [get_ports -quiet -filter "direction == output" {s_anchor_* s_resid_*}]
set apb_inputs [get_ports -quiet {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_outputs [get_ports -quiet {prdata* pready pslverr}]
set scan_inputs [get_ports -quiet {scan_in*}]
set scan_outputs [get_ports -quiet {scan_out*}]
set groups [list \
    "accumulator loops" [list -from $accumulators -to $accumulators] \
    "detector inputs" [list -from $detector_inputs] \
    "detector outputs" [list -to $detector_outputs] \
    "anchor inputs" [list -from $anchor_inputs] \
    "residual inputs" [list -from $residual_inputs] \
    "estimator outputs" [list -to $estimator_outputs] \
    "APB inputs" [list -from $apb_inputs] \
    "APB outputs" [list -to $apb_outputs] \
    "scan inputs" [list -from $scan_inputs] \
    "scan outputs" [list -to $scan_outputs]]

# Find the enables of the SRAMs' own clock gates, where the layout has them:
# the gate that drives each SRAM clock pin. SLACK_MACRO_GATES gives the count
# that the build expects, and any other count fails.
set expected_gates [expr {[info exists ::env(SLACK_MACRO_GATES)] && $::env(SLACK_MACRO_GATES) ne "" ? $::env(SLACK_MACRO_GATES) : 0}]
set gate_enables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm $macro_clock_pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm ENA] ne "NULL"} {
            lappend gate_enables [get_pins [[$iterm getInst] getName]/ENA]
        }
    }
}
puts "slack_report: [llength $gate_enables] SRAM clock gates, $expected_gates expected"
if {[llength $gate_enables] != $expected_gates} {
    error "slack_report: FAIL, [llength $gate_enables] SRAM clock gates found where $expected_gates are expected"
}
if {$expected_gates > 0} {
    lappend groups "SRAM gate enables" [list -to $gate_enables]
}
set checks {setup ss max setup ff max hold ss min hold ff min}

# Find the worst slack of each group at each corner
set failures {}
set negatives {}
set rows {}
foreach {group selection} $groups {
    if {[lsearch -exact $selection {}] >= 0} {
        lappend failures "$group matches no register or port"
        continue
    }
    set row [list $group]
    foreach {check corner delay} $checks {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$selection]
        if {[llength $paths] == 0} {
            lappend failures "$group has no timed $check path at $corner"
            lappend row "-"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend row [format "%.1f" $slack]
        if {$slack < 0} {
            lappend negatives "$group $check $corner"
        }
    }
    lappend rows $row
}

# Print the table
puts [format "slack_report: %-18s %9s %9s %9s %9s" group "setup ss" "setup ff" "hold ss" "hold ff"]
foreach row $rows {
    puts [format "slack_report: %-18s %9s %9s %9s %9s" {*}$row]
}
puts "slack_report: slack in ps, mode func, $clock_note, $parasitics_note"
if {[llength $negatives]} {
    puts "slack_report: negative slack in [join $negatives {, }]"
}

# An SRAM chip enable is timed to its gate's clock edge, early in the cycle,
# so none may depend on a port within the cycle: find any path, timed or not,
# from an input port to a gate enable.
if {$expected_gates > 0} {
    set port_paths [find_timing_paths -from [all_inputs -no_clocks] -to $gate_enables -unconstrained \
        -path_delay max -corner ss -group_path_count [llength $gate_enables] -endpoint_path_count 1]
    foreach path $port_paths {
        lappend failures "SRAM gate enable [get_full_name [get_property $path endpoint]] depends on port [get_full_name [get_property $path startpoint]] within the cycle"
    }
    puts "slack_report: [llength $port_paths] paths from an input port to an SRAM gate enable"
}

foreach failure $failures {
    puts "slack_report: $failure"
}
if {[llength $failures]} {
    error "slack_report: FAIL, [lindex $failures 0]"
}
puts "slack_report: done"
