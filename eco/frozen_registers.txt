# Spare flip-flops of the FROZEN ECO and the RTL registers that they hold
spare_21_sdf0 u_top.u_control.level_quiet_n
spare_21_sdf1 u_top.u_registers.frozen_n
