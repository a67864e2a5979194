# Cell count and utilization

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create logic 0 fill 0 tap 0 macro 0]
set areas [dict create logic 0.0 fill 0.0 tap 0.0 macro 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master_name]} {
        set kind tap
    } elseif {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        set kind fill
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
puts [format "area: %s, %d cells of %.1f um2, %d taps, %d fill cells, %d macros, utilization %.1f%% of %.1f um2" \
    $stage [dict get $counts logic] [dict get $areas logic] [dict get $counts tap] [dict get $counts fill] \
    [dict get $counts macro] [expr {100.0 * $used / $core_area}] $core_area]
