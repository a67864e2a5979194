# Spare cells

# Each cluster is a run of fixed cells in one row: spare gates with every
# input on the cluster's tie-low net and open outputs, spare scan flops with
# D on that net, and a tie-low and a tie-high cell. The gates and ties are
# don't-touch, so that no repair removes or buffers them. The flops are left
# free, because the tree builder must connect them: their clock pins go on
# their domain's port net, so that the tree takes each as a leaf, and the
# stitching that follows puts each on the nearest chain of that domain.

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no master $name"
    }
    return $master
}

# Return the median of a list of numbers
proc spare_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Order the cells of one cluster along its row: a flop at each end, and the
# first gate of each kind with the tie cells in the middle, so that every
# kind stands near the cluster's centre
set firsts {}
set seconds {}
foreach {kind master count} $spare_gates {
    for {set k 0} {$k < $count} {incr k} {
        if {$k == 0} {
            lappend firsts [list ${kind}_$k $master]
        } else {
            lappend seconds [list ${kind}_$k $master]
        }
    }
}
set flops {}
for {set k 0} {$k < $spare_flops_per_cluster} {incr k} {
    lappend flops [list flop_$k $spare_flop]
}
set half [expr {[llength $flops] / 2}]
set cluster_cells [concat [lrange $flops 0 [expr {$half - 1}]] $firsts \
    [list [list tie_lo $spare_tie_lo] [list tie_hi $spare_tie_hi]] $seconds [lrange $flops $half end]]

# Kinds that every row position must reach: each gate kind, the ties and the
# clk flops (the pclk flops serve the APB registers alone)
set reach_kinds {}
foreach {kind master count} $spare_gates {
    lappend reach_kinds $kind
}
lappend reach_kinds tie_lo tie_hi flop_clk
set cluster_width 0
foreach cell $cluster_cells {
    incr cluster_width [[spare_master [lindex $cell 1]] getWidth]
}

# Rows as spans, keyed by their lower edge, with what is fixed in each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 4]

set taken [dict create]
proc spare_take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
proc spare_take_box {x0 y0 x1 y1} {
    global row_ys row_height
    foreach y $row_ys {
        if {$y < $y1 && $y + $row_height > $y0} {
            spare_take $y $x0 $x1
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the free spans of the row at y, each as x0 and x1
proc spare_free_spans {y} {
    global rows taken
    set obstacles [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set spans {}
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        set cursor $x0
        foreach obstacle $obstacles {
            lassign $obstacle o0 o1
            if {$o1 <= $cursor || $o0 >= $x1} {
                continue
            }
            if {$o0 > $cursor} {
                lappend spans [list $cursor $o0 $segment]
            }
            set cursor [expr {max($cursor, $o1)}]
        }
        if {$cursor < $x1} {
            lappend spans [list $cursor $x1 $segment]
        }
    }
    return $spans
}

# Find the legal row span nearest a target point (dbu) for one cluster, and
# return its row y, x and row orientation
proc spare_site {tx ty} {
    global row_ys row_height cluster_width
    set best {}
    set best_cost 1e18
    foreach y $row_ys {
        set dy [expr {abs($y + $row_height / 2.0 - $ty)}]
        if {$dy >= $best_cost} {
            continue
        }
        foreach span [spare_free_spans $y] {
            lassign $span s0 s1 segment
            lassign $segment r0 r1 orient site
            # Snap to the row's sites, inside the free span
            set first [expr {$r0 + int(ceil(double($s0 - $r0) / $site)) * $site}]
            set last [expr {$r0 + int(floor(double($s1 - $cluster_width - $r0) / $site)) * $site}]
            if {$last < $first} {
                continue
            }
            set want [expr {$r0 + int(round(($tx - $cluster_width / 2.0 - $r0) / $site)) * $site}]
            set x [expr {min(max($want, $first), $last)}]
            set cost [expr {$dy + abs($x + $cluster_width / 2.0 - $tx)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $y $x $orient]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no row span of [expr {$cluster_width / $::dbu}] um free for a cluster"
    }
    return $best
}

# Sample the row positions that the clusters must reach (um), both row ends included
set samples {}
set sample_step [expr {round($spare_sample_step * $dbu)}]
for {set i 0} {$i < [llength $row_ys]} {incr i $spare_sample_rows} {
    set y [lindex $row_ys $i]
    set sy [expr {($y + $row_height / 2.0) / $dbu}]
    foreach segment [dict get $rows $y] {
        lassign $segment x0 x1
        for {set x $x0} {$x < $x1} {incr x $sample_step} {
            lappend samples [list [expr {$x / $dbu}] $sy]
        }
        lappend samples [list [expr {$x1 / $dbu}] $sy]
    }
}
set sample_count [llength $samples]
set reach $spare_reach
set reach2 [expr {$reach * $reach}]
# Squared distance of each sample to the nearest cell of each kind, and to the farthest kind
set kind_count [llength $reach_kinds]
set kind_distance2 [lrepeat $sample_count [lrepeat $kind_count 1e18]]
set distance2 [lrepeat $sample_count 1e18]
set half_width [expr {$cluster_width / 2.0 / $dbu}]
puts "spares: $sample_count row positions sampled, [llength $reach_kinds] kinds to reach within $reach um"

# Lay one cluster at a target (um): place and fix its cells, tie them and clock the flops
set clusters {}
proc spare_cluster {name domain tx ty} {
    global block dbu cluster_cells cluster_width row_height clusters spare_prefix samples distance2 \
        spare_tie_lo_pin spare_tie_hi_pin spare_flop spare_tie_lo spare_tie_hi reach_kinds kind_distance2 half_width
    lassign [spare_site [expr {$tx * $dbu}] [expr {$ty * $dbu}]] y x orient
    spare_take $y $x [expr {$x + $cluster_width}]
    set clock_net [[$block findBTerm $domain] getNet]
    if {$clock_net eq "NULL" || $clock_net eq ""} {
        error "spares: the clock port $domain has no net"
    }
    set tie_net [odb::dbNet_create $block "${spare_prefix}_${name}_tie_lo_net"]
    set places {}
    set cy [expr {($y + $row_height / 2.0) / $dbu}]
    foreach cell $cluster_cells {
        lassign $cell kind master_name
        set master [spare_master $master_name]
        set inst [odb::dbInst_create $block $master "${spare_prefix}_${name}_$kind"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set base [regsub {_[0-9]+$} $kind {}]
        if {$base eq "flop"} {
            set base flop_$domain
        }
        set column [lsearch -exact $reach_kinds $base]
        if {$column >= 0} {
            lappend places [list $column [expr {($x + [$master getWidth] / 2.0) / $dbu}]]
        }
        incr x [$master getWidth]
        if {$master_name eq $spare_tie_lo} {
            [$inst findITerm $spare_tie_lo_pin] connect $tie_net
            $inst setDoNotTouch 1
        } elseif {$master_name eq $spare_tie_hi} {
            $inst setDoNotTouch 1
        } elseif {$master_name eq $spare_flop} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clock_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    set cx [expr {($x - $cluster_width / 2.0) / $dbu}]
    lappend clusters [list $name $domain $cx $cy]

    # Bring the samples' distances up to date, skipping those that no cell of
    # this cluster can bring nearer
    set index 0
    foreach sample $samples {
        lassign $sample sx sy
        set worst [lindex $distance2 $index]
        set centre2 [expr {($sx - $cx) ** 2 + ($sy - $cy) ** 2}]
        if {$worst < 1e17 && $centre2 > (sqrt($worst) + $half_width) ** 2} {
            incr index
            continue
        }
        set kinds [lindex $kind_distance2 $index]
        set dy2 [expr {($sy - $cy) ** 2}]
        foreach place $places {
            lassign $place column px
            set d2 [expr {($sx - $px) ** 2 + $dy2}]
            if {$d2 < [lindex $kinds $column]} {
                lset kinds $column $d2
            }
        }
        lset kind_distance2 $index $kinds
        lset distance2 $index [tcl::mathfunc::max {*}$kinds]
        incr index
    }
    puts [format "spares: cluster %-12s on %-4s at (%7.2f, %7.2f) um" $name $domain $cx $cy]
}

# A cluster at each unit's placed logic, found by the names of its registers
# (instance-name prefixes), the only cells that keep their unit's name
foreach unit $spare_units {
    lassign $unit name domain patterns
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] || [string match "${spare_prefix}_*" $inst_name]} {
            continue
        }
        foreach prefix $patterns {
            if {[string equal -length [string length $prefix] $prefix $inst_name]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no placed cell of the unit $name ($patterns)"
    }
    spare_cluster $name $domain [spare_median $xs] [spare_median $ys]
}

# Further clusters where they cover the most row positions out of reach
set candidate_step $spare_candidate_step
for {set added 1} {1} {incr added} {
    set worst -1
    set worst_d2 -1
    set index 0
    foreach d2 $distance2 {
        if {$d2 > $worst_d2} {
            set worst_d2 $d2
            set worst $index
        }
        incr index
    }
    if {$worst_d2 <= $reach2} {
        break
    }
    # The samples out of reach, and candidate centres within reach of the farthest one
    lassign [lindex $samples $worst] wx wy
    set open {}
    set index 0
    foreach d2 $distance2 {
        if {$d2 > $reach2} {
            lappend open [lindex $samples $index]
        }
        incr index
    }
    set thin [expr {max(1, [llength $open] / 3000)}]
    set scored {}
    for {set k 0} {$k < [llength $open]} {incr k $thin} {
        lappend scored [lindex $open $k]
    }
    set cover2 [expr {($reach - $half_width) ** 2}]
    set best {}
    set best_score -1
    set steps [expr {int($reach / $candidate_step)}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set cx [expr {$wx + $i * $candidate_step}]
            set cy [expr {$wy + $j * $candidate_step}]
            if {($cx - $wx) ** 2 + ($cy - $wy) ** 2 > $reach2} {
                continue
            }
            set score 0
            foreach point $scored {
                if {([lindex $point 0] - $cx) ** 2 + ([lindex $point 1] - $cy) ** 2 <= $cover2} {
                    incr score
                }
            }
            if {$score > $best_score} {
                set best_score $score
                set best [list $cx $cy]
            }
        }
    }
    if {$best eq ""} {
        set best [list $wx $wy]
    }
    spare_cluster [format "g%02d" $added] clk {*}$best
    # Make sure of progress where the best centre lay off the rows
    if {[lindex $distance2 $worst] > $reach2} {
        incr added
        spare_cluster [format "g%02d" $added] clk $wx $wy
    }
    if {$added > 200} {
        error "spares: more than 200 clusters added for reach"
    }
}

# Confirm the reach of the clusters as placed, over the sampled row positions
set farthest 0.0
foreach d2 $distance2 {
    set farthest [expr {max($farthest, sqrt($d2))}]
}
set spare_count [expr {[llength $clusters] * [llength $cluster_cells]}]
puts [format "spares: %d clusters, %d cells, %.1f um2; every sampled row position within %.1f um of a cell of each kind" \
    [llength $clusters] $spare_count [expr {[llength $clusters] * $cluster_width * $row_height / $dbu / $dbu}] $farthest]
if {$farthest > $reach} {
    error "spares: a row position lies [format %.1f $farthest] um from a kind of spare cell, over $reach um"
}
global_connect
