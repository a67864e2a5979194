# Pin placement

# Sort the ports into their edge groups
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set group_ports [lrepeat [llength $pin_groups] {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set found 0
    for {set index 0} {$index < [llength $pin_groups] && !$found} {incr index} {
        foreach pattern [lindex $pin_groups $index 3] {
            if {[string match $pattern $name]} {
                lset group_ports $index end+1 $name
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "pins: port $name matches no pin group"
    }
}

# Constrain each group to its stretch of edge
set die [$block getDieArea]
foreach group $pin_groups names $group_ports {
    lassign $group edge from to patterns
    set length [expr {($edge in {left right} ? [$die dy] : [$die dx]) / double($dbu)}]
    set region [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
    puts "pins: [llength $names] ports of $patterns on $region"
    if {[llength $names]} {
        set_io_pin_constraint -pin_names [get_ports $names] -region $region
    }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
