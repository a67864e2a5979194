# Floorplan stage

source [file join [file dirname [file normalize [info script]]] open.tcl]
set stage_start [clock seconds]
set out_dir [file join $::env(LAYOUT_BUILD) floorplan]
file mkdir $out_dir

read_verilog $::env(LAYOUT_NETLIST)
link_design $design

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells of %.1f um2, macros %.1f um2" $cell_count $cell_area $macro_area]

# Find the macros by instance path
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {/ . \\ {}} [$inst getName]] $inst
    }
}
set macro_paths [concat $macro_north $macro_south $macro_middle]
foreach path $macro_paths {
    if {![dict exists $macros $path]} {
        error "floorplan: no macro instance $path"
    }
}
foreach path [dict keys $macros] {
    if {$path ni $macro_paths} {
        error "floorplan: macro $path is in no macro row"
    }
}
set tall_master [[dict get $macros [lindex $macro_north 0]] getMaster]
set short_master [[dict get $macros [lindex $macro_middle 0]] getMaster]
set tall_width [expr {[$tall_master getWidth] / double($dbu)}]
set tall_height [expr {[$tall_master getHeight] / double($dbu)}]
set short_height [expr {[$short_master getHeight] / double($dbu)}]

# Find the row site
set site ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $floorplan_site]
    if {$found ne "NULL" && $found ne ""} {
        set site $found
    }
}
if {$site eq ""} {
    error "floorplan: no site $floorplan_site in the LEF files"
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Size the die
# The macro rows need the west column's height: both 84 um rows and the
# residual pair with a halo between each, plus one macro step for snapping.
# Each row needs its offset, its pairs with their channels, the gaps between
# pairs and a halo, and the widest row needs the east strip beside it.
set margin $floorplan_margin
set need_width 0.0
foreach {row offset} $macro_offsets {
    set width [expr {$offset + $macro_halo + 5.0 * $site_width}]
    set pairs [llength [set macro_$row]]
    set channels [dict get $macro_channels $row]
    if {[llength $channels] != $pairs / 2} {
        error "floorplan: the $row row has [expr {$pairs / 2}] pairs and [llength $channels] channels"
    }
    foreach channel $channels {
        set width [expr {$width + 2.0 * $tall_width + $channel + $macro_pair_gap}]
    }
    set width [expr {$width - $macro_pair_gap}]
    if {$row ne "middle"} {
        set width [expr {$width + $macro_east_strip}]
    }
    set need_width [expr {max($need_width, $width)}]
}
set need_height [expr {2.0 * $tall_height + $short_height + 2.0 * $macro_halo + $macro_step_y}]

if {$floorplan_die_area eq ""} {
    # Size the die for the starting utilization and aspect ratio
    # Solve (aspect * h - 2m) (h - 2m) = core area for the die height h.
    set aspect $floorplan_aspect
    set core_target [expr {($cell_area + $macro_area) / $floorplan_utilization}]
    set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

    # Grow the die where the macro rows need more room than that
    set fit_height [expr {max($need_height + 2.0 * $margin, ($need_width + 2.0 * $margin) / $aspect)}]
    puts [format "floorplan: %.1f%% utilization gives a %.2f um core height, the macro rows need %.2f um" \
        [expr {100.0 * $floorplan_utilization}] [expr {$die_height - 2.0 * $margin}] [expr {$fit_height - 2.0 * $margin}]]
    if {$fit_height > $die_height} {
        set die_height $fit_height
        puts "floorplan: the macro rows set the die"
    }

    # Snap the core to whole rows and sites
    set rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6))}]
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2.0 * $margin}]
    set sites [expr {int(ceil(($aspect * $die_height - 2.0 * $margin) / $site_width - 1e-6))}]
} else {
    # Take the macro rows' height, and the widest core whose die stays within
    # the area
    set rows [expr {int(ceil($need_height / $row_height - 1e-6))}]
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2.0 * $margin}]
    set sites [expr {int(floor(($floorplan_die_area / $die_height - 2.0 * $margin) / $site_width + 1e-6))}]
    puts [format "floorplan: the macro rows set a %.2f um core height, and %.1f um2 of die a %.3f um core width" \
        $core_height $floorplan_die_area [expr {$sites * $site_width}]]
    if {$sites * $site_width < $need_width} {
        error [format "floorplan: the macro rows need a %.2f um core, wider than the area allows" $need_width]
    }
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_box [list $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]]
set die_box [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
puts [format "floorplan: die %.3f x %.3f um (aspect %.4f, %.1f um2), core %.3f x %.3f um, %d rows of %d sites" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $core_width $core_height $rows $sites]
puts [format "floorplan: utilization %.1f%% of %.1f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

initialize_floorplan -site $floorplan_site -die_area $die_box -core_area $core_box
source $::env(KIT_TRACKS)

source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]
run_hook floorplan_pins

# Insert taps and cut the rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow_dir pdn.tcl]
source [file join $flow_dir scan_swap.tcl]

# Connect the supplies of the new scan flops
global_connect

write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
puts "floorplan: done in [expr {[clock seconds] - $stage_start}] s"
