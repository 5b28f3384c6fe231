# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]

# Load the routed or the repaired database
# The ECO runs as two sessions of this script, repair and route, and a third of flow/eco_vt.tcl, so that the detailed router does not share its memory with the timing graph and both corners' parasitics (11 GB in one session against 6 GB in two when routing starts on run 30's copy). The routed database is taken before fill, so that new and resized cells find free sites without removing fillers first. Fill is placed once, at the end.
set step $::env(JIRD_ECO_STEP)
if {$step eq "repair"} {
  load_design $::env(JIRD_ECO_INPUT) 5_1_grt.sdc
} else {
  load_design 5_4_eco_repaired.odb 5_1_grt.sdc
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed tree
set ::clock_tree_built 1
source $::env(JIRD_READ_SDC)
source $::env(JIRD_SCAN_TIMING)
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# OpenRCX has one rule set for the kit, so one extraction serves SS and FF. Each corner reads it, because a single read leaves the fast corner on the slow one's parasitics.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    log_cmd read_spef -corner $corner $spef
  }
}

# Report setup at SS, hold at FF and the electrical checks
# The fanout count is left out, because sta::max_fanout_violation_count crashes on this design (in CheckFanouts::check).
proc report_eco {stage} {
  set figures [dict create \
    setup_wns [sta::worst_slack -corner slow -max] \
    setup_tns [sta::total_negative_slack -corner slow -max] \
    hold_wns [sta::worst_slack -corner fast -min] \
    hold_tns [sta::total_negative_slack -corner fast -min] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  dict with figures {
    puts [format "eco: %s: setup WNS %.1f ps TNS %.0f ps at SS, hold WNS %.1f ps TNS %.0f ps at FF" $stage $setup_wns $setup_tns $hold_wns $hold_tns]
    puts "eco: $stage: $setup_endpoints setup and $hold_endpoints hold endpoints fail"
    puts "eco: $stage: $slew slew and $capacitance capacitance violations"
  }
  return $figures
}

# Report the session's time and memory
proc report_session {} {
  set peak_memory [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  utl::info FLW 974 "eco: $::step session [expr {([clock seconds] - $::eco_start) / 60}] min, peak memory [expr {$peak_memory / 1024}] MB"
}

if {$step eq "repair"} {
  # The extraction below orders the routed wires again and drops their patch shapes, so no routed wire of this session may be kept: only the whole reroute is sound.
  if {$::env(JIRD_ECO_REROUTE) ne "all"} {
    utl::error FLW 980 "eco: JIRD_ECO_REROUTE=$::env(JIRD_ECO_REROUTE) would keep wires that the extraction has re-encoded without their patches; only all is supported"
  }
  extract_routed $::env(OBJECTS_DIR)/5_4_eco_before.spef
  set before [report_eco "before repair"]

  # Note each net's pins, masters and places
  # A net whose record differs after the repair has lost its wires' meaning, so its wires are removed and it is routed again.
  proc net_record {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  proc is_signal_net {net} {
    return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
  }

  set signal_nets {}
  foreach net [$block getNets] {
    if {[is_signal_net $net]} {
      dict set signal_nets [$net getName] [net_record $net]
    }
  }
  set cell_masters {}
  foreach inst [$block getInsts] {
    dict set cell_masters [$inst getName] [[$inst getMaster] getName]
  }
  utl::info FLW 970 "eco: [dict size $signal_nets] signal nets and [dict size $cell_masters] instances noted"

  # Start the incremental global route
  # Every kept wire counts as an obstruction and every kept guide stays. Congestion is allowed, because on overflow the router would otherwise tear out the kept wires of every net in the congested cells, reroute them, and then stop (GRT-0232). Detailed routing, not the global router, must clear the neighbor stores.
  set incremental_args [list -allow_congestion -congestion_iterations $::env(JIRD_ECO_GLOBAL_ITERATIONS) -verbose]
  log_cmd global_route -start_incremental {*}$incremental_args

  # Estimate changed nets from placement
  # Without a source the resizer gives every net that it changes a wire-load model (EST-0027), so new buffers would look free of wire. The global routes cannot serve, because the kept guides of some nets reach only one of their pins, which stops repair_design (RSZ-0074). repair_timing keeps this source only while some net has no wires, as after the port step or repair_design. On a design that is still fully routed it switches to the global routes and can meet the same stop.
  est::set_parasitics_src placement

  # Keep the resizer off the trunk
  # The resizer cannot undo its own change on a net with a non-default rule (ODB-0445).
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $trunk_nets

  # Buffer each port that meets logic directly
  # Stitching the chains again after the tree leaves a few scan ports wired straight to a flop, and sign-off wants a buffer at each port. Each such port gets the cell of the flow's own port buffers, built in the database, because insert_buffer crashes on this design (in dbBlock::makeNewInstName).
  set port_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set port_count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set lib_cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    incr port_count
    set buffer [odb::dbInst_create $block $port_master eco_port_buffer_$port_count]
    set buffered_net [odb::dbNet_create $block eco_port_net_$port_count]
    set anchor [[lindex [$net getITerms] 0] getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $buffered_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
    } else {
      # Give the port's name to the new net, since Verilog would take a net of that name for the port
      set port_name [$net getName]
      $net rename "eco_port_unbuffered_$port_count"
      $buffered_net rename $port_name
      $bterm connect $buffered_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
    }
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 975 "eco: [$buffer getName] at port [$bterm getName]"
  }

  # Repair slew, capacitance and fanout, and put a repeater on every wire longer than 150 um
  # The new routes of a long net in the neighbor stores run much longer than its estimate: in run 43 the enable net of one store entry's slice gates, whose driver and three loads span about 70 um by 77 um, was routed in about 372 um and reached 786.5 ps of slew at SS in sign-off. 150 um is the shortest length at which the resizer does not warn that a repeater adds delay (RSZ-0065); run again on run 43's repaired database with this length, it buffers 30 more nets.
  log_cmd repair_design -verbose -max_wire_length $::env(JIRD_ECO_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN)

  # Repair setup within a bound
  # Setup repair is bounded in rounds, because at global route it spent most of an hour on one endpoint that it could not mend (run 32). Buffer removal is left out, because it merges two nets whose kept routes the incremental global router cannot join (GRT-0703).
  repair_timing_helper -setup -max_iterations $::env(JIRD_ECO_SETUP_ITERATIONS) -skip_last_gasp -skip_buffer_removal

  # Repair hold with delay cells first
  # The kit's delay cells match the flow's bar on weak cells (*xp*), so they are freed for the first pass only, as after the tree. Both passes are bounded, because at global route one scan input held hold repair for 1,670 rounds (run 23).
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing_helper -hold -max_passes $::env(JIRD_ECO_HOLD_PASSES)
  set_dont_use $hold_cells
  repair_timing_helper -hold -max_passes $::env(JIRD_ECO_HOLD_PASSES)
  unset_dont_touch $trunk_nets
  set repaired [report_eco "after repair, changed nets estimated"]

  # Legalize only new and resized cells
  # Every unchanged cell is locked, so that the legalizer moves none of the routed cells.
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cell_masters $name] && [dict get $cell_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr free
    }
  }
  utl::info FLW 971 "eco: $free new or resized instances free to move"
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Remove the wires of every changed net
  # The global router has already removed the wires of the nets that the resizer rerouted. A wire removed here still counts as an obstruction in the global router's map, which only makes the new guides more cautious.
  set changed_nets 0
  set removed_wires 0
  set current_nets {}
  foreach net [$block getNets] {
    if {![is_signal_net $net]} {
      continue
    }
    set name [$net getName]
    dict set current_nets $name 1
    if {[dict exists $signal_nets $name] && [dict get $signal_nets $name] eq [net_record $net]} {
      continue
    }
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed_wires
    }
  }
  set deleted_nets 0
  foreach name [dict keys $signal_nets] {
    if {![dict exists $current_nets $name]} {
      incr deleted_nets
    }
  }
  utl::info FLW 972 "eco: $changed_nets nets changed or new, $deleted_nets removed, $removed_wires wires removed here"

  # Route the changed nets globally
  log_cmd global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Remove every signal wire when the whole design is routed again
  # Detailed routing of the changed nets alone, with every other wire kept, grew past 27 GB a fifth of the way across the die (run 35). Routed again from the guides, the design needs what the route stage needs. Every net keeps its guides, and the changed nets have new ones.
  if {$::env(JIRD_ECO_REROUTE) eq "all"} {
    set cleared 0
    foreach net [$block getNets] {
      if {[is_signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::info FLW 979 "eco: wires of all $cleared routed signal nets removed, the design is routed again from its guides"
  }

  # Hand the figures and the database to the routing session
  set figures [open $::env(OBJECTS_DIR)/5_4_eco_figures.tcl w]
  puts $figures [list set before $before]
  puts $figures [list set repaired $repaired]
  puts $figures [list set changed_nets $changed_nets]
  close $figures
  log_cmd write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  report_session
  exit
}

# Take the repair session's figures
source $::env(OBJECTS_DIR)/5_4_eco_figures.tcl

# Route the changed nets in detail
# With JIRD_ECO_REROUTE = changed, iterations 0 to 2 keep every net that still has wires and route only the others, and later iterations repair violations wherever they lie. The first iteration still visits every kept net. On run 30's copy it grew past 27 GB a fifth of the way across the die, against 23 GB for the route stage's whole first iteration, so that mode does not finish on a 47 GB machine.
# A kept net next to a new cell can lose its pin access (DRT-1231), which stops the router. Its wires are then removed as well and the route is started again. Three starts are allowed, because each one repeats the pin access of the whole design.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {$::env(JIRD_ECO_REROUTE) ne "all"} {
  lappend route_args -droute_end_iter $::env(JIRD_ECO_ROUTE_END_ITERATION)
}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

proc route_in_detail {block route_args} {
  for {set start 1} {$start <= 3} {incr start} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 977 "eco: $pin had no access point, wires of [$net getName] removed, route started again"
  }
  utl::error FLW 978 "eco: detailed route stopped on pin access three times"
}

route_in_detail $block $route_args
set router_violations [drt::detailed_route_num_drvs]

# Repair antennas on the new wires
if {[check_antennas] > 0 && [repair_antennas]} {
  route_in_detail $block $route_args
  set router_violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 973 "eco: nets are left unrouted"
}

# Fill the free sites
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the routed database before extraction
# extract_parasitics orders every net's wires again (odb::orderWires) and drops the router's patch shapes on the way, so a database written after it fails DRC and LVS: run 42 wrote its database after the extraction, and its final DEF carries no patch rectangle where run 41 carries 277,550, and its GDS breaks V1.M2.EN.2 48,725 times (runs/closing_run.rst, Run 42). The reports below read the extraction of the session's copy, which is not written.
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Report on the new wires
extract_routed $::env(OBJECTS_DIR)/5_4_eco_after.spef
set routed [report_eco "after routing"]
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -fields {fanout cap slew}
report_design_area

# Summarize before and after
puts [format "eco: %-34s %12s %12s %12s" figure before repaired routed]
foreach {key label} {
  setup_wns "setup WNS at SS (ps)"
  setup_tns "setup TNS at SS (ps)"
  setup_endpoints "failing setup endpoints"
  hold_wns "hold WNS at FF (ps)"
  hold_tns "hold TNS at FF (ps)"
  hold_endpoints "failing hold endpoints"
  slew "slew violations"
  capacitance "capacitance violations"
} {
  puts [format "eco: %-34s %12.1f %12.1f %12.1f" $label [dict get $before $key] [dict get $repaired $key] [dict get $routed $key]]
}
puts "eco: $changed_nets nets changed or new, $router_violations router violations left"
report_session
