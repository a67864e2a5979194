# Power recovery

# Give the slack above the setup margin to smaller cells and LVT in place of
# SLVT, on the global routes' parasitics. Hold is repaired again on the routed
# database in the ECO stage, which stays the last change.
puts [format "power recovery: setup WNS %.1f ps at ss before" [worst_slack -max -corner ss]]
repair_timing -recover_power $lp_recover_power -setup_margin $repair_setup_margin
puts [format "power recovery: setup WNS %.1f ps at ss, hold WNS %.1f ps at ff after" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
