# Frozen pins

# Lay every signal pin where release 1.3's compact block has it. The pin
# placer spreads the pins by the netlist's connections, so the spin's own
# netlist moved 900 of the 1,040 pins.
set pins_block [ord::get_db_block]
set pins_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins_file [open $lp_pins_file]
set pins_laid 0
foreach line [split [read $pins_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$pins_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "frozen pins: no port $name in the netlist"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x1 * $pins_dbu)}] [expr {round($y1 * $pins_dbu)}] \
        [expr {round($x2 * $pins_dbu)}] [expr {round($y2 * $pins_dbu)}]
    $bpin setPlacementStatus PLACED
    incr pins_laid
}
close $pins_file

# Refuse a port that the list left out
foreach bterm [$pins_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] != 1} {
        error "frozen pins: port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
}
puts "frozen pins: $pins_laid signal pins laid from $lp_pins_file"
