# Hold each port's buffer

# Mark the net between each data port and its buffer as not to be touched, so
# that no later repair takes the buffer out or builds it into new logic. In
# run 46 setup repair rebuilt the cone behind s_anchor_tvalid, which the power
# patch makes load the anchor write data enable, and left the port on a logic
# cell (sign-off's electrical check, port_buffers). The buffers can still be
# sized, and hold cells go behind them.
set port_nets_held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }
    $net setDoNotTouch 1
    incr port_nets_held
}
puts "port buffers: $port_nets_held port nets held to their buffers"
if {$port_nets_held == 0} {
    error "port buffers: no port stands on a buffer after buffering"
}
