# After global routing

# First round: slew, capacitance and setup on the global route's parasitics
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Second round: slew left on the new routes, and hold
# The first round's slew repair is judged on routes that its own buffers and the legalizer then change. In run 38 the routes after it still put 35 pins over the 320 ps limit, worst the enables of one above-left store entry, whose four slice gates lie up to 114 um apart (607 ps). Repairing again on the rerouted estimate mends these.
# Hold is repaired here on the global route's parasitics, bounded in passes, with the kit's delay cells first and plain buffers after, as in the routed ECO. The kit's delay cells match the flow's bar on weak cells (*xp*), so they are freed for the first pass only. The stock hold pass at this stage, unbounded, made no progress for half an hour at -63 ps on one scan input (run 32).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_passes $::env(JIRD_GRT_HOLD_PASSES)
set_dont_use $hold_cells
repair_timing_helper -hold -max_passes $::env(JIRD_GRT_HOLD_PASSES)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# Free the trunk again
unset_dont_touch $::jird_trunk_nets

# Report the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
