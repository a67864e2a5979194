# Clock arrival balance

# Delay the register tree at its root until the mean arrival at the registers
# comes nearest the stage's aims at SS and FF, judged on the larger miss of
# the two. The SoC balances its tree to release 1.3's arrival, so the gated
# tree must come neither earlier nor later at either corner.
set balance_block [ord::get_db_block]
set balance_port_net [[$balance_block findBTerm $cts_clock_port] getNet]
lassign [dict get $lp_arrival_aims $stage] balance_aim balance_aim_fast
set balance_parasitics -placement

proc balance_arrival {} {
    global balance_parasitics cts_clock_port
    estimate_parasitics {*}$balance_parasitics
    return [list [mean_register_arrival $cts_clock_port ss] [mean_register_arrival $cts_clock_port ff]]
}

proc balance_miss {arrivals} {
    global balance_aim balance_aim_fast
    lassign $arrivals slow fast
    return [expr {max(abs($slow - $balance_aim), abs($fast - $balance_aim_fast))}]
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

# Add the delay cell that comes nearest the aims, while one comes nearer
set balance_arrival [balance_arrival]
puts [format "clock balance: mean arrival %.1f ps at ss and %.1f ps at ff in stage %s, aims %.1f and %.1f ps" \
    {*}$balance_arrival $stage $balance_aim $balance_aim_fast]
set balance_count 0
while {[balance_miss $balance_arrival] > $lp_arrival_tolerance && $balance_count < $lp_arrival_max_cells} {
    set best {}
    set best_arrival $balance_arrival
    foreach master $lp_arrival_cells {
        set cell [insert_buffer -net [$balance_port_net getName] -buffer_cell $master \
            -buffer_name clock_balance_${stage} -net_name clock_balance_${stage} -location $balance_location]
        set arrival [balance_arrival]
        balance_remove $cell
        if {[balance_miss $arrival] < [balance_miss $best_arrival]} {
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
    puts [format "clock balance: %s added, mean arrival %.1f ps at ss and %.1f ps at ff" $best {*}$balance_arrival]
}

# Size the tree's root cell for the rest, because a delay cell moves the
# arrival by about 13 ps. A weaker root is slower, so this can only add delay.
set root_masters {}
foreach master $lp_arrival_root_cells {
    $balance_root swapMaster [[ord::get_db] findMaster $master]
    set arrival [balance_arrival]
    lappend root_masters [list $master [balance_miss $arrival]]
    puts [format "clock balance: root cell %s, mean arrival %.1f ps at ss and %.1f ps at ff" $master {*}$arrival]
}
set best [lindex [lsort -real -index 1 $root_masters] 0 0]
$balance_root swapMaster [[ord::get_db] findMaster $best]
set balance_arrival [balance_arrival]
puts [format "clock balance: root cell %s %s, mean arrival %.1f ps at ss and %.1f ps at ff" [$balance_root getName] $best {*}$balance_arrival]
puts [format "clock balance: %d delay cells added in stage %s, mean arrival %.1f ps at ss and %.1f ps at ff, aims %.1f and %.1f ps" \
    $balance_count $stage {*}$balance_arrival $balance_aim $balance_aim_fast]
