# Jird-MVRE routing settings

# Global route
# The stock repair at this stage also works on every failing setup endpoint, which takes hours while the RTL misses the period. It is skipped, and the hooks repair slew, capacitance and hold instead.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The stock stage cannot go on with overflow left, because its incremental reroute after power recovery then drops the routes (EST-0005), so global routing must end clean. Thirty rounds are allowed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed route
# Run 27 routed the line-buffer corner at 10 to 13 minutes an iteration from the fourth on (15 threads) and still had 5,811 violations after the twelfth. Twelve iterations are what a whole sign-off run within one working session allows.
export DETAILED_ROUTE_END_ITERATION = 12
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
