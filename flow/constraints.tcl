# Mode constraints

# Make an empty query an error while the constraints are read
# The timer only warns where a query matches nothing, and the line it feeds
# then drops out of the constraints unseen.
set strict_queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {[llength $found] == 0} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
set failed [catch {read_sdc $constraints_file} message]
foreach query $strict_queries {
    rename $query {}
    rename loose_$query $query
}
if {$failed} {
    error "constraints: $constraints_file: $message"
}
puts "constraints: read $constraints_file for mode $mode"

# Wire estimates and layers
source $::env(KIT_RC)
set_routing_layers -signal [join $routing_layers_signal -] -clock [join $routing_layers_clock -]
