# Tubesnout-CHEST scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift on, since the tester shifts the chains in this mode
set_case_analysis 1 [get_ports scan_en]

# Hold the reset bypass on, since the reset pins drive the logic directly in scan mode
set_case_analysis 1 [get_ports scan_mode]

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

# Core clock ports, with the core reset, the test controls, the streams and chains 0 to 15
set core_inputs [get_ports {rst_n scan_en scan_mode s_anchor_tdata* s_anchor_tvalid s_anchor_tlast s_anchor_tuser s_resid_tdata* s_resid_tvalid s_resid_tlast s_resid_tuser m_matrix_tready m_cov_tready}]
set core_outputs [get_ports {s_anchor_tready s_resid_tready m_matrix_tdata* m_matrix_tvalid m_matrix_tlast m_matrix_tuser m_cov_tdata* m_cov_tvalid m_cov_tlast m_cov_tuser}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max 4000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [concat $core_outputs $core_scan_outputs]

# APB clock ports, with the APB reset and chain 16
set apb_inputs [get_ports {presetn paddr* psel penable pwrite pwdata* pstrb* pprot* scan_in[16]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[16]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Clock domain crossings
set crossing_bound 10000

# The start request and the status bits cross through two-flop synchronizers.
# Bound each by one shift period and drop the hold check, since the clocks stay unrelated during shift.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_cells u_ctrl.*stage1*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_ctrl.*stage1*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_cells u_apb.*stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb.*stage1*]

# The configuration hold registers are stable while the start request is up,
# and the core samples them only after the synchronized request. Bound them like the synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_apb.cfg_k_reg* u_apb.cfg_rb_count_reg*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_apb.cfg_k_reg* u_apb.cfg_rb_count_reg*}] -to [get_clocks clk]
