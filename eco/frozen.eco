# FROZEN STATUS BIT
# Spare pins and the nets that they join, on the routed top of release 1.4.
# A net named eco_* is new. Every other net is a net of the 1.4 netlist.
# Columns: cell, pin, net.

# LEVEL WITHOUT AN ACCEPT (cluster 21)
# level_quiet is spare_21_sdf0, whose D takes the complement of its next
# state, so that its QN is level_quiet itself.
spare_21_inv0 A _06423_
spare_21_inv0 Y eco_anneal_active
spare_21_inv1 A _06217_
spare_21_inv1 Y eco_level_begun
spare_21_ao0 A1 scan_spare_21_sdf0_QN
spare_21_ao0 A2 _06354_
spare_21_ao0 B1 scan_spare_21_sdf0_QN
spare_21_ao0 B2 _06353_
spare_21_ao0 Y eco_quiet_held
spare_21_oai0 A1 eco_level_begun
spare_21_oai0 A2 eco_quiet_held
spare_21_oai0 B eco_anneal_active
spare_21_oai0 Y eco_quiet_next_n
spare_21_sdf0 D eco_quiet_next_n

# FROZEN (cluster 21)
# frozen is spare_21_sdf1, also stored as its complement. The synchronous
# reset enters through nand1 from the net that carries the reset's
# complement (low in reset).
spare_21_nand0 A _06217_
spare_21_nand0 B eco_anneal_active
spare_21_nand0 Y eco_set_window
spare_21_inv2 A _13736_
spare_21_inv2 Y eco_clear
spare_21_inv3 A _06421_
spare_21_inv3 Y eco_first_trial
spare_21_nor0 A eco_clear
spare_21_nor0 B eco_first_trial
spare_21_nor0 Y eco_frozen_keep
spare_21_ao1 A1 scan_spare_21_sdf1_QN
spare_21_ao1 A2 eco_frozen_keep
spare_21_ao1 B1 scan_spare_21_sdf0_QN
spare_21_ao1 B2 eco_set_window
spare_21_ao1 Y eco_frozen_next
spare_21_nand1 A _08249_
spare_21_nand1 B eco_frozen_next
spare_21_nand1 Y eco_frozen_next_n
spare_21_sdf1 D eco_frozen_next_n

# STATUS READ (cluster 25)
# Bit 3 of the captured read data takes FROZEN when a read of STATUS is
# served. The old D net of the capture register becomes one input of ao0.
spare_25_nor0 A _14586_
spare_25_nor0 B _14698_
spare_25_nor0 Y eco_status_capture
spare_25_ao0 A1 _14658_
spare_25_ao0 A2 spare_25_high
spare_25_ao0 B1 eco_status_capture
spare_25_ao0 B2 scan_spare_21_sdf1_QN
spare_25_ao0 Y eco_read_data_3
u_top.u_station.core_read_data\[3\]$_SDFFE_PP0P_ D eco_read_data_3
