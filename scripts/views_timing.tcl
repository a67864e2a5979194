# Hand-off timing check

set design chest
set views_dir $::env(VIEWS_DIR)
set tolerance $::env(VIEWS_TOLERANCE)
set mode_name $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set compared [expr {$mode_name in $::env(VIEWS_COMPARED)}]
set source_sdc [dict get [list func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)] $mode_name]

proc fail {message} {
    puts "views_check: FAIL, $message"
    exit 1
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# Check that every input is there
set netlist [file join $views_dir $design.v]
set spef [file join $views_dir $design.spef]
set sdc_file [file join $views_dir ${design}_$mode_name.sdc]
set figures_file [file join $views_dir ${design}_views_timing.rpt]
set libraries [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIB)]
foreach path [concat $netlist $spef $sdc_file $figures_file $source_sdc $libraries] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty $path"
    }
}
puts "views_check: timing mode $mode_name at $corner from [file tail $netlist], [file tail $spef] and [file tail $sdc_file] alone"

# Compare the commands of the hand-off SDC with its source
# The hand-off file must source nothing, keep every command that its source
# uses, and give each port delay the reference pin that the helper resolved.
proc command_counts {lines} {
    set counts [dict create]
    foreach line $lines {
        if {[regexp {^\s*([a-z_]+)(\s|\\|$)} $line -> command]} {
            dict incr counts $command
        }
    }
    return $counts
}

set lines [read_lines $sdc_file]
set written [command_counts $lines]
set wanted [command_counts [read_lines $source_sdc]]
if {[dict exists $written source]} {
    fail "$sdc_file still sources a file"
}
set summary {}
foreach command [lsort [dict keys $wanted]] {
    if {$command in {set if foreach source}} {
        continue
    }
    if {![dict exists $written $command]} {
        fail "$sdc_file has no $command, which $source_sdc uses"
    }
    lappend summary "$command [dict get $written $command]"
}
set delays [lsearch -all -inline -regexp $lines {^set_(input|output)_delay\s}]
set referenced [lsearch -all -inline -regexp $delays {\s-reference_pin\s}]
if {[llength $delays] != [llength $referenced]} {
    fail "$sdc_file has [expr {[llength $delays] - [llength $referenced]}] port delays without a reference pin"
}
puts "views_check: $mode_name SDC has [join $summary {, }]"

# Read the flow's figures for the same database, mode and corner
set flow_figures [dict create]
foreach line [lrange [read_lines $figures_file] 1 end] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[scan $line "%s %s %f %f" figure_mode figure_corner setup hold] != 4} {
        fail "unreadable line in $figures_file: $line"
    }
    if {$figure_mode eq $mode_name && $figure_corner eq $corner} {
        set flow_figures [dict create setup $setup hold $hold]
    }
}
if {[dict size $flow_figures] != 2} {
    fail "$figures_file has no figures for mode $mode_name at $corner"
}

# Read the corner's libraries, the netlist, the constraints and the wires
# Load one corner only, as sign-off does. With both corners in one session
# this timer took the slow pin loads into the fast corner's delays.
suppress_msg 1212
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# Make an empty query an error while the constraints are read
# The timer only warns where a query matches nothing, and the command it feeds
# then drops out unseen.
set strict_queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {[llength $found] == 0} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file: $message"
}
foreach query $strict_queries {
    rename $query {}
    rename loose_$query $query
}
read_spef $spef

# Compare the worst slack with the flow's
set misses 0
foreach {check side} {setup max hold min} {
    set flow [dict get $flow_figures $check]
    set handoff [worst_slack -$side]
    if {![string is double -strict $handoff] || abs($handoff) > 1e6} {
        fail "no $check slack from the hand-off files"
    }
    set difference [expr {$handoff - $flow}]
    if {!$compared} {
        set verdict "not compared"
    } elseif {"$check:$corner" ni $::env(VIEWS_BINDING)} {
        set verdict "not compared, does not bind here"
    } elseif {abs($difference) > $tolerance} {
        set verdict MISS
        incr misses
    } else {
        set verdict ok
    }
    puts [format "views_check: %-5s %-5s at %s, flow %8.2f ps, hand-off %8.2f ps, difference %6.2f ps, %s" \
        $mode_name $check $corner $flow $handoff $difference $verdict]
}
if {$misses} {
    fail "$misses slack figures of mode $mode_name at $corner differ from the flow's by more than $tolerance ps"
}
if {$compared} {
    puts "views_check: $mode_name timing at $corner PASS within $tolerance ps"
} else {
    puts "views_check: $mode_name constraints read cleanly at $corner, slack not compared"
}
