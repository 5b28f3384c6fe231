# After detailed routing, before the antenna check and the database are written
# The detailed router's checker runs over the whole die, and the nets of its markers away from its tiles' edges are routed again with the stage's own arguments (flow/route_check.tcl). Fill comes after this hook, in the stock fill step; the routed ECO checks again after its own fill.
if {![info exists ::all_args]} {
  utl::error FLW 1051 "route check: the route stage's detailed_route arguments (all_args) are not set"
}
source $::env(JIRD_ROUTE_CHECK_TCL)
jird_route_check 5_2_route [list detailed_route {*}$::all_args]
