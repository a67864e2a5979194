# Clock arrival balance

# Delay the register tree at its root until the mean arrival at the registers
# comes nearest the stage's aim at SS. The SoC balances its tree to release
# 1.3's arrival, so the gated tree must come neither earlier nor later.
set balance_block [ord::get_db_block]
set balance_port_net [[$balance_block findBTerm $cts_clock_port] getNet]
set balance_aim [dict get $lp_arrival_aims $stage]
set balance_parasitics -placement

proc balance_arrival {} {
    global balance_parasitics cts_clock_port
    estimate_parasitics {*}$balance_parasitics
    return [mean_register_arrival $cts_clock_port ss]
}

# Take a delay cell out again by hand, because remove_buffers with a name
# that matches nothing strips every buffer
proc balance_remove {cell} {
    global balance_block balance_port_net
    set inst [$balance_block findInst [get_full_name $cell]]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $balance_port_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Place the delay cells beside the port's first tree cell
set balance_root {}
foreach iterm [$balance_port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match macro_clock_buffer_* [[$iterm getInst] getName]]} {
        set balance_root [$iterm getInst]
    }
}
lassign [$balance_root getLocation] root_x root_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set balance_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Add the delay cell that comes nearest the aim, while one comes nearer
set balance_arrival [balance_arrival]
puts [format "clock balance: mean arrival %.1f ps at ss in stage %s, aim %.1f ps" $balance_arrival $stage $balance_aim]
set balance_count 0
while {abs($balance_aim - $balance_arrival) > $lp_arrival_tolerance && $balance_count < $lp_arrival_max_cells} {
    set best {}
    set best_arrival $balance_arrival
    foreach master $lp_arrival_cells {
        set cell [insert_buffer -net [$balance_port_net getName] -buffer_cell $master \
            -buffer_name clock_balance_${stage} -net_name clock_balance_${stage} -location $balance_location]
        set arrival [balance_arrival]
        balance_remove $cell
        if {abs($balance_aim - $arrival) < abs($balance_aim - $best_arrival)} {
            set best $master
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        break
    }
    insert_buffer -net [$balance_port_net getName] -buffer_cell $best \
        -buffer_name clock_balance_${stage} -net_name clock_balance_${stage} -location $balance_location
    set balance_arrival [balance_arrival]
    incr balance_count
    puts [format "clock balance: %s added, mean arrival %.1f ps at ss" $best $balance_arrival]
}
# Size the tree's root cell for the rest, because a delay cell moves the
# arrival by about 13 ps. A weaker root is slower, so this can only add delay.
set root_masters {}
foreach master $lp_arrival_root_cells {
    $balance_root swapMaster [[ord::get_db] findMaster $master]
    lappend root_masters [list $master [balance_arrival]]
}
set best [lindex [lsort -real -index 1 [lmap entry $root_masters {
    list [lindex $entry 0] [expr {abs($balance_aim - [lindex $entry 1])}]
}]] 0 0]
$balance_root swapMaster [[ord::get_db] findMaster $best]
set balance_arrival [balance_arrival]
puts [format "clock balance: root cell %s %s, mean arrival %.1f ps at ss" [$balance_root getName] $best $balance_arrival]
puts [format "clock balance: %d delay cells added in stage %s, mean arrival %.1f ps at ss and %.1f ps at ff, aim %.1f ps at ss" \
    $balance_count $stage $balance_arrival [mean_register_arrival $cts_clock_port ff] $balance_aim]
