# Tubesnout-CHEST compact outline: limits from the specification

kind = "block"
kit = "asap7"
cells = 98000                  # ceiling: twice the 49,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # M1 to M7 for signals
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram7_64x256 = 1.5 }

# Core clock, functional mode: 1228.8 MHz, 3% setup uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# APB clock, 100 MHz in every mode
[[timing.clock]]
name = ["pclk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift: every port against the 100 MHz shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# West edge: channel estimator streams, 45% of the period
[[timing.port]]
name = ["s_anchor_*", "s_resid_*"]
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

# East edge: MIMO detector streams, 65% of the period
[[timing.port]]
name = ["m_matrix_*", "m_cov_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# North edge: APB4
[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Interpolation pass of one slot within 25 us
[[goal]]
figure = "bench_slot_cycles"
max = 30720

# Covariance of one DMRS symbol within 35.7 us
[[goal]]
figure = "bench_symbol_cycles"
max = 43868

# Ten SRAM macros: eight 256x256 and two 64x256
[[goal]]
figure = "macro_area_um2"
min = 25456

# Compact outline: inside the 1.0 die, at most 52,600 um2
[[goal]]
figure = "die_width_um"
max = 276.048

[[goal]]
figure = "die_height_um"
max = 230.040

[[goal]]
figure = "die_area_um2"
max = 52600.0
