# Jird-MVRE routing settings

# Global route
# The stock repair at this stage also works on every failing setup endpoint, which takes hours while the RTL misses the period. It is skipped, and the hooks repair slew, capacitance and hold instead.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Overflow left after ten rounds is passed on to the detailed router, which clears small amounts, and the congestion report shows where it is. Thirty rounds took over an hour at this size in run 19 without ending.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
