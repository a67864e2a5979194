# Write the global route's guides and the macros' outlines, for the congestion map
#
# Reads GUIDES_DB (a database saved after global routing) and writes
# GUIDES_OUT: one line per guide (layer and box in um), then one per macro
# and the die. Read by scripts/congestion_map.py.

read_db $::env(GUIDES_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(GUIDES_OUT) w]
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $out [format "guide %s %.3f %.3f %.3f %.3f" [[$guide getLayer] getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        incr guides
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $out [format "layer %s %s %.4f" [$layer getName] [$layer getDirection] [expr {[$layer getPitch] / $dbu}]]
    }
}
close $out
puts "route_guides: $guides guides written to $::env(GUIDES_OUT)"
if {$guides == 0} {
    puts "route_guides: FAIL, the database holds no guides"
    exit 1
}
