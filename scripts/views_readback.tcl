# Hand-off view readback

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow outlines $::env(LAYOUT_OUTLINE).tcl]
if {[info exists ::env(LAYOUT_EXTRA_SETUP)] && $::env(LAYOUT_EXTRA_SETUP) ne ""} {
    source $::env(LAYOUT_EXTRA_SETUP)
}
set views_dir $::env(VIEWS_DIR)
set work_dir [file join $views_dir ${design}_views_check]
set west_input s_anchor_tvalid
set east_output m_cov_tvalid
set clock_pin clk
set corners {ss ff}

proc fail {message} {
    puts "views_readback: FAIL, $message"
    exit 1
}

# Check that every input is there
set abstract [file join $views_dir $design.lef]
set netlist [file join $views_dir $design.v]
set final_def $::env(FINAL_DEF)
set models [lmap corner $corners {file join $views_dir ${design}_$corner.lib}]
foreach path [concat $abstract $netlist $final_def $models $::env(TECH_LEF) $::env(CELL_LEF)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty $path"
    }
}
file mkdir $work_dir

# Read the ports from the head of the netlist
set ports {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
        dict set port_shapes $name [list $direction $high $low]
    }
}
close $handle
if {[llength $ports] == 0} {
    fail "no ports found in $netlist"
}

# Read the die from the final DEF
set die {}
set def_units 0
set handle [open $final_def]
while {[gets $handle line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {$def_units && [regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        break
    }
}
close $handle
if {[llength $die] != 2 || $def_units == 0} {
    fail "no UNITS and DIEAREA at the head of $final_def"
}

# Write a top with one instance of the block
set top_file [file join $work_dir views_top.v]
set handle [open $top_file w]
puts $handle "module views_top ([join [dict keys $port_shapes] {, }]);"
dict for {name shape} $port_shapes {
    lassign $shape direction high low
    set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
    puts $handle " $direction $range$name;"
}
puts $handle " $design u_$design ([join [lmap name [dict keys $port_shapes] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
puts "views_readback: top with one $design and [llength $ports] port bits in $top_file"

# Read the technology, the cells for the site, the abstract and both models
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) {
    read_lef $lef
}
read_lef $abstract
define_corners {*}$corners
foreach corner $corners model $models {
    read_liberty -corner $corner $model
}
read_verilog $top_file
link_design views_top

# Place the block in a die with a margin around it
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$abstract has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 20.0
initialize_floorplan -site $floorplan_site -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
place_inst -name u_$design -location [list $margin $margin] -orientation R0 -status FIXED
set inst [[ord::get_db_block] findInst u_$design]
if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    fail "u_$design was not placed"
}
set box [$inst getBBox]
puts [format "views_readback: u_%s placed at (%.3f, %.3f) to (%.3f, %.3f) um" $design \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

# Compare the macro's size with the die
puts [format "views_readback: macro %.3f x %.3f um, die %.3f x %.3f um" $width $height {*}$die]
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
    fail "the abstract's size differs from the die"
}

# Compare the pins with the netlist's ports, and count them by layer
set pins {}
set supplies {}
set layers [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    lappend pins $name
    set pin_layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend pin_layers [[$shape getTechLayer] getName]
        }
    }
    if {[llength $pin_layers] == 0} {
        fail "pin $name has no shape"
    }
    foreach layer [lsort -unique $pin_layers] {
        dict incr layers $layer
    }
}
puts "views_readback: [llength $pins] signal pins for [llength $ports] netlist ports, and supply pins [join $supplies {, }]"
set missing [lmap port $ports {if {$port in $pins} continue; set port}]
set extra [lmap pin $pins {if {$pin in $ports} continue; set pin}]
if {[llength $missing] || [llength $extra]} {
    fail "[llength $missing] ports without a pin (first [lindex $missing 0]) and [llength $extra] pins without a port (first [lindex $extra 0])"
}
puts "views_readback: signal pins by layer, [join [lmap layer [lsort -dictionary [dict keys $layers]] {format "%s %d" $layer [dict get $layers $layer]}] {, }]"

# Check that the timer linked every port to a pin of the models
set linked [llength [get_pins u_$design/*]]
puts "views_readback: $linked pins of u_$design linked to the models"
if {$linked != [llength $ports]} {
    fail "the models give u_$design $linked pins for [llength $ports] ports"
}

# Report the model's arcs at each corner
# report_edges gives min:max for each corner, in the order the corners were defined.
proc arc_values {from to role} {
    global corners
    set from_pin [get_pins $from]
    set to_pin [get_pins $to]
    with_output_to_variable text [list report_edges -from $from_pin -to $to_pin -digits 2]
    set values {}
    set in_role 0
    foreach line [split $text \n] {
        if {[regexp {^\S+ -> \S+ (.+)$} $line -> edge_role]} {
            set in_role [expr {$edge_role eq $role}]
        } elseif {$in_role && [regexp {^\s*[v^] -> [v^] (\S+)$} $line -> delays]} {
            set numbers [split $delays :]
            if {[llength $numbers] != 2 * [llength $corners]} {
                fail "unreadable arc line '$line' from $from to $to"
            }
            foreach corner $corners {min max} $numbers {
                dict lappend values $corner $max
            }
        }
    }
    if {[dict size $values] != [llength $corners]} {
        fail "the model has no $role arc from $from to $to"
    }
    return [dict map {corner numbers} $values {tcl::mathfunc::max {*}$numbers}]
}

set arcs [list \
    "$west_input setup" [arc_values u_$design/$clock_pin u_$design/$west_input setup] \
    "$west_input hold" [arc_values u_$design/$clock_pin u_$design/$west_input hold] \
    "$east_output clock to output" [arc_values u_$design/$clock_pin u_$design/$east_output "Reg Clk to Q"]]
foreach {label values} $arcs {
    puts [format "views_readback: %s %s, %s" $label \
        [join [lmap corner $corners {format "%.2f ps at %s" [dict get $values $corner] $corner}] {, }] \
        [expr {[dict get $values ff] < [dict get $values ss] ? "FF faster" : "FF NOT faster"}]]
    if {[dict get $values ff] >= [dict get $values ss]} {
        fail "$label is not shorter at FF than at SS"
    }
}
puts "views_readback: PASS"
