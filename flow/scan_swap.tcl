# Scan flop swap

# Replace each plain flop by its scan twin under the same name
# The odb swap needs equal pins, and the twin adds SE and SI, so the flop is
# rebuilt and its D, CLK and QN nets are joined again. Both flops have only QN.
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match $scan_plain_flops $master_name]} {
        incr kept
        continue
    }
    if {![string match $scan_flop_pattern $master_name]} {
        continue
    }
    set twin_name [string map $scan_flop_twin $master_name]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        error "scan: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan: swapped $swapped flops to scan flops, kept $kept plain"

# Report any other register, which no chain will hold
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isSequential] && ![$master isBlock] && ![string match $scan_cells $master_name] && ![string match $scan_plain_flops $master_name]
        && ![string match ICG* $master_name]} {
        puts "scan: [$inst getName] ($master_name) stays off the chains"
    }
}
