# Before global routing

set block [ord::get_db_block]

# Read the project's constraints on the built tree
set ::clock_tree_built 1
source $::env(JIRD_READ_SDC)
source $::env(JIRD_SCAN_TIMING)

# Give the horizontal layers more of their tracks
# Run 23 left 838 overflow after ten rounds, almost all of it on M4 and M6 beside the line-buffer macros, where only M6 runs horizontally over a macro, and 444 with 0.15 on both (269 on M4, 73 on M5). The stock stage cannot go on with any overflow left, because its incremental reroute then drops the routes (EST-0005). The stock 0.25 stays on the other layers.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10

# Double spacing on the clock trunk
# A trunk net drives only the tree's own buffers, from the clock port down to the leaf buffers' inputs. The rule keeps the default width, because double-width trunk wires met their vias in notched shapes on M2 to M5, which the router could not clear (Rect Only).
create_ndr -name clock_trunk -spacing {*2}
set rule [$block findNonDefaultRule clock_trunk]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  # Branches behind the clock gates stay at default spacing, because they crowd the neighbor stores (run 20).
  if {![regexp {^(core_clk|ring_clk|clkbuf_port_.*|clknet_.*_(core|ring)_clk)$} [$net getName]]} {
    continue
  }
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr tree_loads
      }
    }
  }
  if {$loads > 0 && $loads == $tree_loads} {
    $net setNonDefaultRule $rule
    incr trunk_count
  }
}
utl::info FLW 961 "clock trunk: $trunk_count nets at double spacing"
