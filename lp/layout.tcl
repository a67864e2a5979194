# Low-power spin layout settings

# Steps of the spin's own at named points of the stages
set lp_dir [file dirname [file normalize [info script]]]
set layout_hooks [dict create \
    floorplan_pins [file join $lp_dir frozen_pins.tcl] \
    cts_start [file join $lp_dir clock_gates.tcl] \
    cts_repaired [file join $lp_dir clock_balance.tcl] \
    global_route_repair [file join $lp_dir power_recovery.tcl]]

# Pins
# Release 1.3's compact pins, listed by scripts/pin_list.py from its final DEF
set lp_pins_file [file join $lp_dir compact_pins.txt]

# Clock gates
# Split banks of more than 64 registers, and give every gate the ICGx3 cell.
# With ICGx1 in front of small banks the tree builder put a buffer behind
# almost every gate and balanced the tree 13 ps later than release 1.3's.
set lp_gate_bank 64
set lp_gate_sizes {{100000 ICGx3_ASAP7_75t_L}}

# Clock tree
# Let the tree builder size buffers down to BUFx4f by their loads. With only
# BUFx12f and BUFx16f it built 796 buffers on the gated netlist, about 1.5 mW
# more than the smaller mix on the same placement.
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Clock arrival
# Release 1.3's compact layout has its mean clock arrival at the registers at
# 293.5 ps at SS, 220.6 ps at TT and 179.8 ps at FF in sign-off, and the SoC's
# tree is balanced to it. The gated tree's arrival after routing came out
# 24.3 ps under the figure at the end of the clock tree stage at SS, and 14.3
# ps under it at FF, with FF 1.2 ps nearer release 1.3's than SS. The tree is
# balanced at the end of its stage to the figure that centres SS and FF on
# release 1.3's. Delay cells at the root move it by about 13 ps, and the root
# cell's size by 2 to 6 ps.
set lp_arrival_aims {cts 318.4}
set lp_arrival_tolerance 1.5
set lp_arrival_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lp_arrival_max_cells 4
set lp_arrival_root_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Power recovery
# Recover power on every path with slack above the setup repair's margin
set lp_recover_power 100
