# Outline of release 1.0: the wide die
# Read by every stage after flow/settings.tcl, and by the floorplan check.

# Die
# Size the core for 54% starting utilization (cells and macros over the core)
# at an aspect ratio of 1.2, as the plan's first floorplan does, then grow it
# where the macro rows need more room. The west column of macros sets the
# height.
set floorplan_utilization 0.54
set floorplan_aspect 1.2
set floorplan_die_area {}

# Macro rows
# Each row starts this far into the core from its west end. The smoother row
# starts 55 um in, which leaves the covariance lanes the south-west corner.
set macro_offsets {north 0.0 middle 0.0 south 55.0}
# Channel of each facing pair, west to east
set macro_channels {north {20.0 20.0} middle {20.0} south {20.0 20.0}}
# Least width of the east strip beside the smoother row, for the covariance
# output stage
set macro_east_strip 25.0
# Keep the placer off the closed south end of the S2 and S3 channel, where
# the global route went over its reserve with the spare cells in
set macro_closed_end_depth 10.8

# Pins
# Each group is an edge, a span along it as fractions of the edge, and port
# patterns. A port goes to the first group that matches it.
set pin_groups {
    {left 0.5 1.0 {s_anchor_*}}
    {left 0.0 0.5 {s_resid_*}}
    {right 0.5 1.0 {m_matrix_*}}
    {right 0.0 0.5 {m_cov_*}}
    {top 0.70 0.97 {clk pclk rst_n presetn scan_*}}
    {top 0.30 0.68 {p*}}
}

# Power grid
# Straps at a 10.8 um pitch, stacks two cuts wide to the rails and four to
# the macros' supply pins, and a strap of each net within 3.0 um of every row
# end, where the drop map of the first layout had its worst pins
set pdn_strap_m8 {width 1.2 pitch 10.8 offset 2.7}
set pdn_strap_m9 {width 0.8 pitch 10.8 offset 2.7}
set pdn_stack_columns 2
set pdn_macro_stack_columns 4
set pdn_end_strap_reach 3.0
set pdn_end_strap_width 0.4
set pdn_end_strap_gap 0.7

# Floorplan check
# Scan flops and repair buffers add to the cells, so the utilization band
# reaches above the start. The aspect band is the specification's 1.19 to 1.21.
set check_utilization_band {-0.02 0.08}
set check_aspect_band {1.19 1.21}
