# Power grid

# Connect the supply pins
add_global_connection -net $pdn_power_net -pin_pattern {^VDD$} -power
add_global_connection -net $pdn_ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $pdn_power_net -ground $pdn_ground_net

# Rails on M1 and M2, a ring on M8 and M9 in the core margin, straps on M9
# Keep horizontal M8 straps off the rows, because the stacks of one net keep
# well clear of an M8 strap of the other, which would cut off the rails beneath.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
foreach layer $pdn_rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $pdn_rail_width -followpins
}
add_pdn_ring -grid core -layers {M8 M9} -widths [dict get $pdn_ring width] \
    -spacings [dict get $pdn_ring spacing] -core_offsets [dict get $pdn_ring offset]
add_pdn_stripe -grid core -layer M9 -width [dict get $pdn_strap_m9 width] \
    -pitch [dict get $pdn_strap_m9 pitch] -offset [dict get $pdn_strap_m9 offset] -extend_to_core_ring

# Join the rails, straps and ring
# Space the cuts wider than the generator would, because its default arrays
# break the V6 and V8 spacing rules of the kit. Keep each stack two cuts wide,
# so that it blocks little of M3, M5 and M7 under the strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $pdn_cut_pitch -max_columns $pdn_stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch

# Strap the macros on M8 and drop stacks to their supply pins on M4
# Keep the grid's halo inside the row cut, or the last rail beside a macro
# gets no stack.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $pdn_macro_halo
add_pdn_stripe -grid macros -layer M8 -width [dict get $pdn_strap_m8 width] \
    -pitch [dict get $pdn_strap_m8 pitch] -offset [dict get $pdn_strap_m8 offset]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $pdn_cut_pitch -max_columns $pdn_macro_stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $pdn_cut_pitch

pdngen

# Check the grid as it stands before placement
check_power_grid -net $pdn_power_net -floorplanning
check_power_grid -net $pdn_ground_net -floorplanning
