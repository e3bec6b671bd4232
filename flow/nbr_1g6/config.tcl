# THE 1.6 GHz GRADE (nbr_1g6)
# Sourced after flow/nbr/config.tcl when NBR_GRADE is nbr_1g6: the grade's
# constraints and the settings that it changes. The outline, pins, SRAM
# places, power grid and every other setting are the 1.4 GHz grade's.
set flow_sdc constraints/nbr_1g6_flow.sdc
dict set mode_sdcs func constraints/nbr_1g6_func.sdc

# FLOORPLAN
# The outline binds the grade, not the 1.4 GHz grade's starting utilization,
# so the floorplan check reports utilization with no target.
set target_utilization {}

# SCAN
# A synchronizer's first stage behind an inverter must not end a chain
# either; the search passes up to two inverters or buffers.
set scan_sync_through 2
