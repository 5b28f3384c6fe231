# Jird-MVRE routing settings

# Global route
# The hook after global routing repairs slew, capacitance, setup and hold on the global route's parasitics, in place of the stock repair, whose unbounded hold pass stalled (see the hook). Each hold pass there is bounded in passes.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export JIRD_GRT_HOLD_PASSES = 100

# The stock stage cannot go on with overflow left, because its incremental reroute after power recovery then drops the routes (EST-0005), so global routing must end clean. Thirty rounds are allowed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed route
# The router runs to its stock iteration count. A route that does not converge is stopped and diagnosed, not shipped.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Route check
# After the route stage's detailed route and after the ECO's reroute, the router's checker runs over the whole die and the nets that it marks are routed again (flow/route_check.tcl), because the router's own count missed a corner-spacing marker that sign-off found on run 50.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl
export JIRD_ROUTE_CHECK_TCL = $(PROJECT_DIR)/flow/route_check.tcl
export JIRD_ROUTE_CHECK_EDGE_UM = 0.1
export JIRD_ROUTE_CHECK_ROUNDS = 2
