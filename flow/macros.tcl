# Macro placement

# Snap a coordinate onto a grid that starts at origin
proc grid_snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [format %.3f [expr {$origin + $steps * $step}]]
}

# Place facing pairs from x at y, pins inward, with the given channel widths,
# and return the row's end and channels
proc place_pairs {paths widths x y} {
    global macros macro_pair_gap core_x0 site_width dbu
    set channels {}
    foreach {left right} $paths macro_channel $widths {
        set left_inst [dict get $macros $left]
        set right_inst [dict get $macros $right]
        set width [expr {[[$left_inst getMaster] getWidth] / double($dbu)}]
        place_macro -macro_name [$left_inst getName] -location [list $x $y] -orientation MY -exact
        set channel_x0 [expr {$x + $width}]
        set x [grid_snap [expr {$channel_x0 + $macro_channel}] $core_x0 $site_width up]
        place_macro -macro_name [$right_inst getName] -location [list $x $y] -orientation R0 -exact
        lappend channels [list $channel_x0 $x]
        set row_end [expr {$x + $width}]
        set x [grid_snap [expr {$row_end + $macro_pair_gap}] $core_x0 $site_width up]
    }
    return [list $row_end $channels]
}

# Read the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Place the anchor row against the north edge
set north_x [grid_snap [expr {$core_x0 + [dict get $macro_offsets north]}] $core_x0 $site_width up]
set north_y [grid_snap [expr {$core_y1 - $tall_height}] $core_y0 $macro_step_y down]
lassign [place_pairs $macro_north [dict get $macro_channels north] $north_x $north_y] north_end north_channels
set north_width [expr {$north_end + $macro_halo - $core_x0}]
puts [format "macros: north row %.2f um of %.2f um, halo included" $north_width $core_width]
if {$north_width > $core_width} {
    error "macros: the north row does not fit the core"
}

# Place the smoother row against the south edge, leaving the east strip
set south_x [grid_snap [expr {$core_x0 + [dict get $macro_offsets south]}] $core_x0 $site_width up]
lassign [place_pairs $macro_south [dict get $macro_channels south] $south_x $core_y0] south_end south_channels
set east_strip [expr {$core_x1 - max($south_end, $north_end) - $macro_halo}]
puts [format "macros: south row from %.2f um to %.2f um, east strip %.2f um beside both rows" \
    [expr {$south_x - $core_x0}] [expr {$south_end - $core_x0}] $east_strip]
if {$east_strip < $macro_east_strip} {
    error [format "macros: the south row leaves %.2f um in the east, under %.2f um" $east_strip $macro_east_strip]
}

# Place the residual pair in the middle band
set band_y0 [expr {$core_y0 + $tall_height + $macro_halo}]
set band_y1 [expr {$north_y - $macro_halo}]
set middle_y [grid_snap [expr {($band_y0 + $band_y1 - $short_height) / 2.0}] $core_y0 $macro_step_y down]
if {$middle_y < $band_y0} {
    set middle_y [grid_snap $band_y0 $core_y0 $macro_step_y up]
}
puts [format "macros: middle band %.2f um for %.2f um of macro, halos included" \
    [expr {$band_y1 - $band_y0}] $short_height]
if {$middle_y + $short_height > $band_y1} {
    error "macros: the residual pair does not fit the middle band"
}
set middle_x [grid_snap [expr {$core_x0 + [dict get $macro_offsets middle]}] $core_x0 $site_width up]
lassign [place_pairs $macro_middle [dict get $macro_channels middle] $middle_x $middle_y] middle_end middle_channels
puts [format "macros: middle row from %.2f um to %.2f um" [expr {$middle_x - $core_x0}] [expr {$middle_end - $core_x0}]]
if {$middle_end + $macro_halo > $core_x1} {
    error "macros: the residual pair does not fit the middle band's length"
}

# Fix the macros
foreach path $macro_paths {
    [dict get $macros $path] setPlacementStatus FIRM
}

# Keep the placer out of the channel mouths, which the routes need
foreach channel $north_channels {
    lassign $channel x0 x1
    create_blockage -soft -region [list $x0 $north_y $x1 [expr {$north_y + $macro_mouth_depth}]]
}
foreach channel $south_channels {
    lassign $channel x0 x1
    set top [expr {$core_y0 + $tall_height}]
    create_blockage -soft -region [list $x0 [expr {$top - $macro_mouth_depth}] $x1 $top]
}
# Thin the logic at the closed ends of the channels, where the SRAM pins of
# both sides meet, when the outline asks for it
if {$macro_closed_end_depth > 0.0} {
    foreach channel $south_channels {
        lassign $channel x0 x1
        create_blockage -soft -region [list $x0 $core_y0 $x1 [expr {$core_y0 + $macro_closed_end_depth}]]
    }
    foreach channel $north_channels {
        lassign $channel x0 x1
        create_blockage -soft -region [list $x0 [expr {$core_y1 - $macro_closed_end_depth}] $x1 $core_y1]
    }
}
foreach channel $middle_channels {
    lassign $channel x0 x1
    set top [expr {$middle_y + $short_height}]
    create_blockage -soft -region [list $x0 $middle_y $x1 [expr {$middle_y + $macro_mouth_depth}]]
    create_blockage -soft -region [list $x0 [expr {$top - $macro_mouth_depth}] $x1 $top]
}
foreach channel [concat $north_channels $south_channels $middle_channels] {
    lassign $channel x0 x1
    puts [format "macros: channel from %.2f um to %.2f um, %.2f um wide" $x0 $x1 [expr {$x1 - $x0}]]
}
