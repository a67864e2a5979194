# Scan chain stitching

# Trace a clock net back to its port through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Return the net of a port, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Return the net on an output pin, making one if the pin is open
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {round($scan_band_height * $dbu)}]

# Sort the scan flops by clock domain and find the synchronizer first stages
set domain_flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match $scan_cells [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend domain_flops $domain $inst

    if {[string match $scan_sync_first_stage [$inst getName]]} {
        lappend first_stages $inst
        continue
    }
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || $data_net eq ""} {
        continue
    }
    foreach iterm [$data_net getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"
            && [clock_root [[$source findITerm CLK] getNet]] ne $domain} {
            lappend first_stages $inst
        }
    }
}
puts "scan: [llength $first_stages] synchronizer first stages kept off the chain ends"
foreach domain [dict keys $domain_flops] {
    if {![dict exists $scan_chains $domain]} {
        error "scan: [llength [dict get $domain_flops $domain]] flops on $domain, which has no chains"
    }
}

# Order each domain's flops along a serpentine over the core and cut the chains
set chain_index 0
set chain_report {}
foreach {domain chain_count} $scan_chains {
    if {![dict exists $domain_flops $domain]} {
        error "scan: no scan flops on $domain"
    }
    set keyed {}
    foreach inst [dict get $domain_flops $domain] {
        lassign [$inst getLocation] x y
        set band [expr {($y - [$core yMin]) / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set total [llength $ordered]
    set base [expr {$total / $chain_count}]
    set extra [expr {$total % $chain_count}]
    set start 0

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$base + ($chain < $extra ? 1 : 0)}]
        set flops [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # Move a synchronizer first stage or a spare flop off the chain end, so
        # that no scan output follows a crossing or a register with its D tied
        set last [expr {$length - 1}]
        for {set k $last} {$k >= 0 && ([lindex $flops $k] in $first_stages
            || [string match "${spare_prefix}_*" [[lindex $flops $k] getName]])} {incr k -1} {}
        if {$k < 0} {
            error "scan: chain $chain_index holds only synchronizer first stages and spare flops"
        }
        if {$k != $last} {
            set swap [lindex $flops $k]
            lset flops $k [lindex $flops $last]
            lset flops $last $swap
        }

        # Stitch SI from the scan input or the previous flop
        set previous [port_net "$scan_in_port\[$chain_index\]"]
        set position 0
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN] "scan_chain_${chain_index}_$position"]
            incr position
        }

        # Free the scan output of its tie and drive it through a buffer at the pin
        set out_net [port_net "$scan_out_port\[$chain_index\]"]
        set out_bterm [$block findBTerm "$scan_out_port\[$chain_index\]"]
        if {[llength [$out_net getBTerms]] > 1} {
            $out_bterm disconnect
            set out_net [odb::dbNet_create $block "scan_out_net_$chain_index"]
            $out_bterm connect $out_net
        }
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                set open 1
                foreach pin [$tie getITerms] {
                    if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
                        set open 0
                    }
                }
                if {$open} {
                    odb::dbInst_destroy $tie
                }
            }
        }
        set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain_index"]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
        set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
        set x [expr {max([$pin_box xMin], [$core xMin])}]
        set y [expr {min([$pin_box yMin], [$core yMax] - [[$out_buffer getMaster] getHeight])}]
        $out_buffer setLocation $x $y
        $out_buffer setPlacementStatus PLACED

        # Drive SE through one buffer per chain, placed at its middle
        set enable_net [odb::dbNet_create $block "scan_enable_$chain_index"]
        set sum_x 0
        set sum_y 0
        foreach inst $flops {
            [$inst findITerm SE] connect $enable_net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_enable_buffer_$chain_index"]
        [$enable_buffer findITerm A] connect [port_net $scan_enable_port]
        [$enable_buffer findITerm Y] connect $enable_net
        $enable_buffer setLocation [expr {$sum_x / $length}] [expr {$sum_y / $length}]
        $enable_buffer setPlacementStatus PLACED

        lappend chain_report [list $chain_index $domain $length [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain_index
    }
}

# Connect the supplies of the new buffers
global_connect

# Write the chain list
set chain_file [open [file join $out_dir scan_chains.tsv] w]
puts $chain_file "chain\tclock\tlength\tfirst\tlast"
foreach row $chain_report {
    puts $chain_file [join $row \t]
    puts [format "scan: chain %2d on %-4s %5d flops" {*}[lrange $row 0 2]]
}
close $chain_file
