# Tubesnout-CHEST functional mode

# Core clock
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off, since the tester drives it low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Hold the reset bypass off, since the resets go through their synchronizers in functional mode
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so derate them by 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# West edge streams
set west_inputs [get_ports {s_anchor_tdata* s_anchor_tvalid s_anchor_tlast s_anchor_tuser s_resid_tdata* s_resid_tvalid s_resid_tlast s_resid_tuser}]
set west_outputs [get_ports {s_anchor_tready s_resid_tready}]
set_input_delay {*}$core_outside -max 366 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 366 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge streams
set east_inputs [get_ports {m_matrix_tready m_cov_tready}]
set east_outputs [get_ports {m_matrix_tdata* m_matrix_tvalid m_matrix_tlast m_matrix_tuser m_cov_tdata* m_cov_tvalid m_cov_tlast m_cov_tuser}]
set_input_delay {*}$core_outside -max 530 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 530 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[16]}]

# Scan ports carry no functional data, so no port budget covers them here.
# Bound chains 0 to 15 by one clk period, so that their paths stay timed.
set_max_delay 813.8 -from $core_scan_inputs
set_max_delay 813.8 -to $core_scan_outputs

# Bound chain 16, the pclk chain, by one pclk period for the same reason
set_max_delay 10000 -from [get_ports {scan_in[16]}]
set_max_delay 10000 -to [get_ports {scan_out[16]}]

# Asynchronous resets, presetn with the APB budget
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# The reset pins are asynchronous. Bound each from its pin to its synchronizers
# by one clk period after its input delay, and drop the hold check, which has no meaning there.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports rst_n] -to [get_cells u_reset_*.u_release*]
set_max_delay -ignore_clock_latency 4813.8 -from [get_ports presetn] -to [get_cells u_reset_*.u_release*]
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_cells u_reset_*.u_release*]

# Clock domain crossings
set crossing_bound 813.8

# The start request and the status bits cross through two-flop synchronizers.
# Bound each by one clk period and drop the hold check, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_cells u_ctrl.*stage1*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_ctrl.*stage1*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_cells u_apb.*stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb.*stage1*]

# The configuration hold registers are stable while the start request is up,
# and the core samples them only after the synchronized request. Bound them like the synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_apb.cfg_k_reg* u_apb.cfg_rb_count_reg*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_apb.cfg_k_reg* u_apb.cfg_rb_count_reg*}] -to [get_clocks clk]
