# Low-power spin synthesis settings

# Inferred clock gates: the least and the largest bank, and the registers
# kept out of inference (doc/plan.rst, "Low-power spin", gives the reasons)
LP_GATE_MIN_BITS ?= 8
LP_GATE_MAX_BITS ?= 64
LP_POWER_WEIGHT ?= 0
LP_GATE_EXCEPT = u_matrix_out.out_* u_cov.u_cov_out.out_* \
                 u_ctrl.next_k* u_ctrl.next_rb_count* u_apb.cfg_k_reg* u_apb.cfg_rb_count_reg* \
                 *u_sync_* *u_release* u_reset_*
