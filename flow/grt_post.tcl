# After global routing

set block [ord::get_db_block]

# Keep the resizer off the trunk
# The resizer cannot undo its own change on a net with a non-default rule (ODB-0445).
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [get_nets [$net getName]]
  }
}
set_dont_touch $trunk_nets

# Repair slew and capacitance on global-route parasitics
# Hold is repaired after the tree only. On run 23's global-route parasitics hold repair took 1,670 rounds to bring TNS from -13,110 to -3,614 ps with one scan input stuck at -71.3 ps, and -max_iterations did not stop it. The rest needs a repair on the routed database, which the flow does not have yet.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
unset_dont_touch $trunk_nets

# Report the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
