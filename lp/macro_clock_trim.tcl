# SRAM clock trim on the routed database

# Size the buffer in front of each SRAM gate and the gate itself again, with
# their wires kept, for the least of the larger miss at SS and at FF against
# release 2.0's arrival. The clock tree stage aims each gated SRAM on the
# placement's wire estimates, and the routed wires move it by some ps. The
# ECO stage then routes the nets of the cells that changed, before its hold
# repair, which stays the last change.
set trim_block [ord::get_db_block]

# Extract the routed wires as sign-off does, in OpenROAD, for the trim alone
# OpenROAD's extraction read the SRAM clock paths 3 to 7 ps slower than the
# router's own, which the ECO stage uses, and sign-off extracts as OpenROAD.
set trim_def [file join $out_dir trim_routed.def]
set trim_spef [file join $out_dir trim_routed.spef]
write_def $trim_def
set ::env(EXTRACT_DB) $trim_def
set ::env(EXTRACT_SPEF) $trim_spef
set ::env(CHECK_THREADS) $route_thread_count
exec openroad -no_init -no_splash -exit [file join $lp_dir .. scripts extract_parasitics.tcl] \
    > [file join $out_dir trim_extract.log] 2>@1
read_spef $trim_spef
puts "clock trim: wires extracted into $trim_spef"

proc trim_swap {inst master} {
    if {[[$inst getMaster] getName] eq $master} {
        return
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

# Size the tree's root cell again for the mean register arrival nearest
# release 1.3's at SS and FF, on the larger miss of the two. The tree's
# arrival after routing moved by 15 to 21 ps from its stage figure at SS,
# by tree, and the root's size moves it by 2 to 10 ps.
set trim_means [dict create]
set handle [open $lp_arrival_reference]
foreach line [split [read $handle] \n] {
    set text [string trim [lindex [split $line #] 0]]
    if {$text ne ""} {
        dict set trim_means [string tolower [lindex $text 0]] [lindex $text 1]
    }
}
close $handle
set trim_port_net [[$trim_block findBTerm $cts_clock_port] getNet]
set trim_root ""
foreach iterm [$trim_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set trim_root [$iterm getInst]
    }
}
set trim_start [[$trim_root getMaster] getName]
set trim_roots {}
foreach master [lsort -unique [concat $trim_start $lp_arrival_root_cells]] {
    trim_swap $trim_root $master
    set slow [mean_register_arrival $cts_clock_port ss]
    set fast [mean_register_arrival $cts_clock_port ff]
    set miss [expr {max(abs($slow - [dict get $trim_means ss]), abs($fast - [dict get $trim_means ff]))}]
    lappend trim_roots [list $miss $master $slow $fast]
    puts [format "clock trim: root %s %s, mean arrival %.1f ps at SS and %.1f ps at FF" [$trim_root getName] $master $slow $fast]
}
lassign [lindex [lsort -real -index 0 $trim_roots] 0] miss master slow fast
trim_swap $trim_root $master
puts [format "clock trim: root %s from %s to %s, mean arrival %.1f ps at SS and %.1f ps at FF against %.1f and %.1f ps" \
    [$trim_root getName] $trim_start $master $slow $fast [dict get $trim_means ss] [dict get $trim_means ff]]

# Read the reference arrivals
set trim_reference [dict create]
set handle [open $lp_macro_reference]
foreach line [split [read $handle] \n] {
    set text [string trim [lindex [split $line #] 0]]
    if {$text eq ""} {
        continue
    }
    if {[llength $text] != 3 || [lindex $text 1] ni {SS FF}} {
        close $handle
        error "clock trim: unparsed line '$line' in $lp_macro_reference"
    }
    dict set trim_reference [lindex $text 0] [string tolower [lindex $text 1]] [lindex $text 2]
}
close $handle

proc trim_arrivals {pin} {
    return [list [clock_arrival $pin ss] [clock_arrival $pin ff]]
}

proc trim_miss {arrivals aims} {
    lassign $arrivals ss ff
    lassign $aims aim_ss aim_ff
    return [expr {max(abs($ss - $aim_ss), abs($ff - $aim_ff))}]
}


set trim_count 0
foreach inst [$trim_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set pin_name $name/$macro_clock_pin
    if {![dict exists $trim_reference $pin_name]} {
        error "clock trim: no reference arrival for $pin_name"
    }
    set aims [list [dict get $trim_reference $pin_name ss] [dict get $trim_reference $pin_name ff]]

    # Find the gate that drives the SRAM pin and the buffer that drives the gate
    set gate ""
    foreach iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    set buffer ""
    if {$gate ne "" && [$gate findITerm CLK] ne "NULL"} {
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer eq "" || ![string match macro_clock_buffer_* [$buffer getName]]} {
        error "clock trim: $name is not clocked through a gate behind an SRAM clock buffer"
    }

    # Try every buffer and gate size on the routed wires
    set pin [get_pins $pin_name]
    set before [trim_arrivals $pin]
    set start [list [[$buffer getMaster] getName] [[$gate getMaster] getName]]
    set best [list [trim_miss $before $aims] {*}$start $before]
    foreach master $lp_trim_buffers {
        trim_swap $buffer $master
        foreach cell $lp_trim_gates {
            trim_swap $gate $cell
            set arrivals [trim_arrivals $pin]
            set miss [trim_miss $arrivals $aims]
            if {$miss < [lindex $best 0] - 0.05} {
                set best [list $miss $master $cell $arrivals]
            }
        }
    }
    lassign $best miss master cell arrivals
    trim_swap $buffer $master
    trim_swap $gate $cell
    if {[list $master $cell] ne $start} {
        incr trim_count
    }
    puts [format "clock trim: %s from %s and %s at %.1f/%.1f ps to %s and %s at %.1f/%.1f ps (SS/FF), aims %.1f/%.1f ps" \
        $name {*}$start {*}$before $master $cell {*}$arrivals {*}$aims]
}
puts "clock trim: $trim_count SRAM clocks sized again"

# Put back the ECO stage's own parasitics for its repairs
read_spef [file join $out_dir ${design}_routed.spef]
