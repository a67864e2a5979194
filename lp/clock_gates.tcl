# Clock gate banks and sizes

# Split each large bank into clusters by place and give each cluster a copy
# of its gate beside it, on the same clock, enable and test enable. A weak
# gate in front of a large, spread bank needs a deep tree behind it, and the
# deepest branch sets the whole tree's arrival, which must stay at release
# 1.3's.
set gate_block [ord::get_db_block]
set gate_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc gate_sinks {inst} {
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Halve a list of sink pins across its longer side until each part holds at most the given count
proc split_sinks {sinks most} {
    if {[llength $sinks] <= $most} {
        return [list $sinks]
    }
    set points {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [concat [split_sinks [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}] $most] \
                   [split_sinks [lmap point [lrange $points $half end] {lindex $point 0}] $most]]
}

proc gate_size {count} {
    global lp_gate_sizes
    foreach step $lp_gate_sizes {
        lassign $step most cell
        if {$count <= $most} {
            return $cell
        }
    }
    return [lindex $lp_gate_sizes end 1]
}

set gates {}
foreach inst [$gate_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
foreach inst $gates {
    set parts [split_sinks [gate_sinks $inst] $lp_gate_bank]
    $inst swapMaster [[ord::get_db] findMaster [gate_size [llength [lindex $parts 0]]]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set name [$inst getName]_copy$index
        set copy [odb::dbInst_create $gate_block [[ord::get_db] findMaster [gate_size [llength $part]]] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $gate_block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
detailed_placement
global_connect

set sizes [dict create]
foreach inst [$gate_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict incr sizes $master
    }
}
puts "clock gates: $copies copies added for banks over $lp_gate_bank registers; [join [lmap {cell count} $sizes {format "%d %s" $count $cell}] {, }]"
