# Compact outline: the derivative of release 1.0
# Read by every stage after flow/settings.tcl, and by the floorplan check.

# Die
# Keep the wide die's height, which the west column of macros sets, and take
# the widest core whose die stays within the specification's 52,600 um2.
# Utilization and aspect then follow from the die; the values here are the
# plan's estimates, which the floorplan check's bands are counted from.
set floorplan_utilization 0.65
set floorplan_aspect 0.99
set floorplan_die_area 52600.0

# Macro rows
# Both rows start at the west end of the core, in the same facing pairs as in
# the wide die.
set macro_offsets {north 0.0 middle 0.0 south 0.0}
set macro_channels {north {20.0 20.0} middle {20.0} south {20.0 20.0}}
set macro_east_strip 25.0

# Pins
# The same edges and spans as the wide die
set pin_groups {
    {left 0.5 1.0 {s_anchor_*}}
    {left 0.0 0.5 {s_resid_*}}
    {right 0.5 1.0 {m_matrix_*}}
    {right 0.0 0.5 {m_cov_*}}
    {top 0.70 0.97 {clk pclk rst_n presetn scan_*}}
    {top 0.30 0.68 {p*}}
}

# Power grid
# The wide die's straps at a 10.8 um pitch, and a strap of each net within
# 3.0 um of every row end. The drop map of the first compact layout, built on
# the wide die's grid, had its worst pins at the west ends of the rows in the
# macro channels, where the nearest stack of that net was up to 6 um away and
# the SRAM clock buffers sit: rows beside a macro's halo are fed from one side
# only. The supplies are ideal at the M9 straps, so the extra straps can be
# narrow: 0.4 um, 0.7 um clear of any other strap, which the grid generator
# drew where it left out straps at 0.48 um.
set pdn_strap_m8 {width 1.2 pitch 10.8 offset 2.7}
set pdn_strap_m9 {width 0.8 pitch 10.8 offset 2.7}
set pdn_stack_columns 2
set pdn_macro_stack_columns 4
set pdn_end_strap_reach 3.0
set pdn_end_strap_width 0.4
set pdn_end_strap_gap 0.7

# Floorplan check
set check_utilization_band {-0.03 0.08}
set check_aspect_band {0.95 1.03}
