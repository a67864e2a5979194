# Tubesnout-CHEST layout settings

set design chest
set thread_count 6

# Floorplan
# The outline's figures (core and die, macro rows, channels, east strip, pin
# spans, grid pitches and the floorplan check's bands) are in one setup file
# per outline under flow/outlines, which the stages read after this file.
# Leave room in the margin for the supply ring outside the rows
set floorplan_margin 4.32
set floorplan_site asap7sc7p5t

# Macros
set macro_halo 2.16
set macro_pair_gap 4.32
# Step macros by 8 rows, which keeps their pins on the M4 tracks too
set macro_step_y 2.16
set macro_mouth_depth 4.32
set macro_closed_end_depth 0.0
set macro_north {u_anchor.u_a0.u_macro u_anchor.u_a1.u_macro u_anchor.u_a2.u_macro u_anchor.u_a3.u_macro}
set macro_south {u_cov.u_smoother.u_s0.u_macro u_cov.u_smoother.u_s1.u_macro u_cov.u_smoother.u_s2.u_macro u_cov.u_smoother.u_s3.u_macro}
set macro_middle {u_cov.u_resid.u_r0.u_macro u_cov.u_resid.u_r1.u_macro}
set macro_masters {fakeram7_256x256 fakeram7_64x256}

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid
set pdn_power_net VDD
set pdn_ground_net VSS
set pdn_rail_layers {M1 M2}
set pdn_rail_width 0.018
# The kit wants 1.0 um between M8 or M9 wires of 1.0 um that run side by side for 1.8 um or more
set pdn_ring {width 1.0 spacing 1.0 offset 1.0}
# The kit allows M5 and M7 no wider than 0.64 um across their direction, and
# a stack of seven cuts onto a macro pin came to 0.716 um, so macro stacks
# stay at four columns at most in every outline
set pdn_macro_halo 1.08
set pdn_pin_layer M9
set pdn_cut_pitch 0.114

# Taps
# Space the taps 25 um apart in each row, inside the 30 um rule of the kit
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# Routing
# The clock range binds only the trunks, which reach no register or macro pin
set routing_layers_signal {M2 M7}
set routing_layers_clock {M5 M7}

# Scan
set scan_flop_pattern DFFHQN*
set scan_flop_twin {DFFHQN SDFH}
set scan_cells SDFH*
set scan_plain_flops {DFFASRHQNx1_*}
set scan_chains {clk 16 pclk 1}
set scan_enable_port scan_en
# The value that each mode's constraints hold the scan enable at
set scan_enable_modes {func 0 shift 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first_stage {*.stage1*}
set scan_band_height 10.8
set scan_buffer BUFx4_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L

# Spare cells for metal-only fixes
# Clusters of spare gates and scan flops with their own tie cells, named
# spare_<cluster>_<kind>. Gates are given as kind, master and count; every
# cluster also holds the flops and one tie-low and one tie-high cell.
set spare_prefix spare
set spare_gates {
    inv INVx2_ASAP7_75t_L 3
    buf BUFx2_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops_per_cluster 2
set spare_tie_lo TIELOx1_ASAP7_75t_L
set spare_tie_lo_pin L
set spare_tie_hi TIEHIx1_ASAP7_75t_L
set spare_tie_hi_pin H
# A cluster at the registers of each unit that a fix would touch: name, clock
# domain of its flops and instance-name prefixes. The APB cluster's flops are
# on pclk, every other cluster's on clk.
set spare_units {
    {apb pclk {u_apb.}}
    {ctrl clk {u_ctrl.}}
    {anchor_in clk {u_anchor.}}
    {resid_in clk {u_cov.u_resid.write_}}
    {resid_ctrl clk {u_cov.u_resid.state u_cov.u_resid.beat u_cov.u_resid.group u_cov.u_resid.last_group
        u_cov.u_resid.full u_cov.u_resid.fill_buffer u_cov.u_resid.tags u_cov.u_resid.odd_count u_cov.u_resid.ready}}
    {lane0 clk {u_interp.u_lane0.}}
    {lane1 clk {u_interp.u_lane1.}}
    {lane2 clk {u_interp.u_lane2.}}
    {lane3 clk {u_interp.u_lane3.}}
    {matrix_out clk {u_matrix_out.}}
    {cov_lane0 clk {u_cov.u_engine.g_lane[0].}}
    {cov_lane1 clk {u_cov.u_engine.g_lane[1].}}
    {cov_lane2 clk {u_cov.u_engine.g_lane[2].}}
    {cov_lane3 clk {u_cov.u_engine.g_lane[3].}}
    {cov_lane4 clk {u_cov.u_engine.g_lane[4].}}
    {cov_lane5 clk {u_cov.u_engine.g_lane[5].}}
    {smoother clk {u_cov.u_smoother.}}
    {cov_out clk {u_cov.u_cov_out.}}
}
# Add clusters until every sampled row position lies within this distance
# (straight line, um) of a cell of each kind, which keeps 30 um over all row
# positions: samples lie 1 um apart along every fourth row, with the row ends.
set spare_reach 29.2
set spare_sample_step 1.0
set spare_sample_rows 4
set spare_candidate_step 6.0

# Placement
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set place_netlist_skip {TAPCELL*}
set timing_report_paths 5

# Clock tree
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 15
set cts_options {}
# Double the trunks' spacing only, because the width table of M5 to M7 has no
# wire of twice the least width and the router tapers such wires back to it
set cts_trunk_rule {width *1 spacing *2}
set cts_clock_port clk
set cts_corners {ss ff}
set report_clocks {clk pclk}
# Leave the resets and scan ports out of the port registers, which are timed as constants or by bounds
set clock_port_skip {rst_n presetn scan_*}

# SRAM clock taps
# Clock the SRAMs this much ahead of the registers' mean arrival at the slow
# corner, which is hold margin on their inputs and time on the read path.
set macro_clock_pin clk
set macro_clock_lead 50.0
set macro_clock_tolerance 10.0
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set macro_clock_delay 35.0
set macro_clock_reach 40.0
set macro_clock_rounds 4

# Timing repair
# Aim setup repair 15 ps past zero, since extraction read the worst paths a
# few ps slower than the global routes
set repair_setup_margin 15.0
set repair_hold_margin 10.0
# Keep a tenth of the slew and load limits in hand on the global routes, where
# extraction later read a scan-enable net 6% over its slew limit
set repair_slew_margin 10
set repair_cap_margin 10

# Global routing
# Keep a tenth of each layer for the detailed router. The rows of SRAM pins
# at the closed south end of the S2 and S3 channel overflow a larger reserve,
# while the die as a whole uses about 12% of its tracks.
set route_layer_adjustment 0.10
# Let detailed routing start with at most this many gcell edges over the
# reserve. Those left sit at the same channel end, where tracks remain free.
set route_max_overflow 2
set route_max_setup_miss -40.0

# Detailed routing
set route_thread_count 8
set route_end_iteration 64

# ECO on the routed database
# Repair the extracted slew and load misses with a small margin, and timing to
# just past zero, so that few cells move and few nets are routed again.
set eco_slew_margin 5
set eco_cap_margin 5
set eco_setup_margin 2.0
# Repair hold on the routed database wherever it is under 11 ps, up to 11 ps.
# Hold inside the block reads 4 to 6 ps worse in the SoC's flat timing, so
# sign-off must keep +10 ps at FF, and sign-off read up to 0.7 ps less than
# the flow's extraction.
set eco_hold_aim 11.0
set eco_hold_margin 11.0
# Hold repair on the routed database took a wide layout's setup from +16.6
# to +5.2 ps, with a hold buffer on an input path that is also its slowest
set eco_hold_setup_floor 10.0

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final_netlist_skip {TAPCELL* FILLER*}

# Layout picture
set image_width 900
