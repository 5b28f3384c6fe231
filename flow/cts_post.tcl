# After the clock tree

set block [ord::get_db_block]

# Time the built tree
# SDC_FILE is unset in this stage, so the project's reader takes the path from JIRD_SDC.
set ::clock_tree_built 1
source $::env(JIRD_READ_SDC)
source $::env(JIRD_SCAN_TIMING)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the gates and join the memories
source $::env(JIRD_CLOCK_BALANCE)

# Stitch the chains again by leaf clock net
set ::scan_order_by_clock 1
source $::env(JIRD_SCAN_STITCH)
source $::env(JIRD_SCAN_PORTS)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup within a bound, then hold
# The corners are slow and fast, so setup is judged at SS and hold at FF.
repair_timing_helper -setup -max_iterations $::env(JIRD_SETUP_ITERATIONS) -skip_last_gasp
# Repair hold with delay cells first
# Run 27 inserted 11,169 hold buffers after the tree, 4,793 of them in the neighbor stores south of the line buffer, where the detailed router failed. A delay cell gives a hold path the delay of about three small buffers with one cell and one net. The kit's delay cells match the flow's bar on weak cells (*xp*), so they are freed for this pass only. On run 27's placement the pass took 491 cells and stopped at -60.7 ps, on paths whose setup slack has no room for a delay cell, so a second pass with the plain buffers finishes the repair.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
