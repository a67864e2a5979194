# Low-power spin layout settings

# Steps of the spin's own at named points of the stages
set lp_dir [file dirname [file normalize [info script]]]
set layout_hooks [dict create \
    floorplan_pins [file join $lp_dir frozen_pins.tcl] \
    cts_start [file join $lp_dir clock_gates.tcl] \
    cts_ports [file join $lp_dir port_buffers.tcl] \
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

# Build the tree with these settings in turn until one comes at or below the
# latest mean arrival at SS and at FF, so that the root balance can bring it
# up to the aims. On the spin's placement the tree builder's latency came out
# between 299 and 388 ps over 14 builds that changed one setting each, with
# no trend in any setting, and the first build came 8 ps above the aim. A
# build in a session that had built another tree came out differently again,
# and the ratio of FF to SS ran from 0.60 to 0.63 between builds.
set cts_tree_choices {
    {}
    {-distance_between_buffers 60}
    {-sink_clustering_max_diameter 80}
    {-sink_clustering_max_diameter 50}
    {-sink_clustering_size 16}
    {-sink_clustering_size 32}
}
set cts_tree_latest {313.5 197.0}

# Clock arrival
# Release 1.3's compact layout has its mean clock arrival at the registers at
# 293.5 ps at SS, 220.6 ps at TT and 179.8 ps at FF in sign-off, and the SoC's
# tree is balanced to it. With the gated SRAM clocks the tree's mean arrival
# after routing came out 14.8 to 20.9 ps under the figure at the end of the
# clock tree stage at SS and 8.2 to 12.5 ps under it at FF, by tree. The tree
# is balanced at the end of its stage, on the larger miss of the two corners,
# to the figures that put the tree of run 43 on release 1.3's, and the root
# cell is sized again on the routed database (lp/macro_clock_trim.tcl). Delay
# cells at the root move it by about 13 ps at SS, and the root cell's size by
# 2 to 6 ps.
set lp_arrival_aims {cts {315.5 197.0}}
set lp_arrival_tolerance 1.5
set lp_arrival_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lp_arrival_max_cells 4
set lp_arrival_root_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# Power recovery
# Recover power on every path with slack above the setup repair's margin
set lp_recover_power 100

# SRAM clocks
# Each SRAM is clocked through a gate of its own beside its clock pin (the
# power patch), and the gate's clock pin is hung on a tap after the tree. Each
# SRAM clock pin must keep release 2.0's arrival, so each is aimed at the
# leads ahead of the registers' mean at SS and FF that release 2.0's layout
# has: its arrivals in macro_clock_reference.txt against its mean arrivals of
# 294.73 ps at SS and 177.48 ps at FF (make arrival-check on its final DEF).
# The gated path keeps its lead from the clock tree stage to the routed
# layout within about 1 ps at SS.
set macro_gate_leads [dict create \
    u_anchor.u_a0.u_macro {58.3 26.2} \
    u_anchor.u_a1.u_macro {57.5 25.3} \
    u_anchor.u_a2.u_macro {77.8 35.7} \
    u_anchor.u_a3.u_macro {85.4 42.9} \
    u_cov.u_resid.u_r0.u_macro {52.6 28.3} \
    u_cov.u_resid.u_r1.u_macro {49.3 25.2} \
    u_cov.u_smoother.u_s0.u_macro {66.3 36.7} \
    u_cov.u_smoother.u_s1.u_macro {55.4 22.9} \
    u_cov.u_smoother.u_s2.u_macro {53.9 31.9} \
    u_cov.u_smoother.u_s3.u_macro {36.6 21.6}]
# Aim them by trial, 4 ps early: taps arriving 30 to 160 ps ahead of the
# target, the three nearest the pin in each 20 ps of arrival, with these
# buffers and gate sizes. On the routed database the trim then slows them by
# up to 15 ps, and can speed them by only about 4 ps.
set macro_gate_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set macro_gate_cells {ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set macro_gate_taps 3
set macro_gate_behind {30.0 160.0}
set macro_gate_early 4.0

# SRAM clock trim in the ECO stage on the routed database, against release
# 2.0's arrivals at SS and FF, with these buffer and gate sizes
set lp_macro_reference [file join $lp_dir macro_clock_reference.txt]
set lp_arrival_reference [file join $lp_dir clock_arrival_reference.txt]
set lp_trim_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set lp_trim_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
dict set layout_hooks eco_repair [file join $lp_dir macro_clock_trim.tcl]
