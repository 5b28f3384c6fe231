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

# Settings of the clock-net split, the area recovery and the hold insertion below
# They are set here rather than in the Makefile, so that a change to any of them reruns the ECO: flow/sync_inputs.sh tracks this file by content.
# A clock net with a load over split_clock_ps of slew at SS gets a second buffer of its driver's cell for the loads over the specification's 60 ps, halfway between the driver and those loads. Run 49's worst clock pin, 163.5 ps at clkbuf_memory_13/A, sat on a register-tree net whose driver reaches five line-buffer macros' clock buffers 60 to 160 um away, and the next net, the root of one left-column slice, read 126.1 ps. The third, 102.3 ps, feeds three more macro clock buffers and is left alone: a split delays the moved loads, and at 100 ps a trial of this ECO left the hold repair stuck at -8.9 ps on a macro input behind the first split.
set split_clock_ps 110
set clock_limit_ps 60
# Data cells whose output keeps area_slack_ps of setup slack at SS are stepped down to the smallest allowed cell of their function while the output keeps area_keep_ps and no pin of its net reads more than area_slew_ps of slew at SS, until area_target_um2 is saved. Run 49's mended RTL gave 79.5 um2 more logic than run 48 (26,802 against 26,754 um2 of cells on the final databases).
set area_target_um2 150
set area_slack_ps 120
set area_keep_ps 80
set area_slew_ps 100
set area_trials 8000
# Endpoints under hold_target_ps of hold slack at FF after the hold repair get a buffer of hold_cell in front of the first pin of the path, counted from the launch, whose setup slack at SS is at least hold_setup_guard_ps; at most hold_per_endpoint buffers each. On run 49 the hold repair stopped at 3.6 ps on merge_builder/m2_factor[10], where the path joins a setup-critical one in the endpoint's input gate (RSZ-0064), and left the endpoints behind it under its margin.
set hold_target_ps 11
set hold_setup_guard_ps 50
set hold_cell BUFx2_ASAP7_75t_R
set hold_per_endpoint 4
set hold_buffers_max 800

proc db_pin {iterm} {
  return [get_pins [$iterm getName]]
}

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Move a new cell's centre to a point given in um
proc place_center_um {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc inst_center_um {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A pin's worst slack or slew in ps, or a large number where no path passes
proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

# The net of a load moved by insert_buffer and the new cell that drives it
proc new_driver {iterm old_net_name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] eq $old_net_name} {
    return [list NULL NULL]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [list $net [$driver getInst]]
    }
  }
  return [list $net NULL]
}

# Split the clock nets with the worst slew
proc split_clock_nets {split_ps limit_ps} {
  set block [ord::get_db_block]
  set splits {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [get_property [db_pin $output] clocks]] == 0} {
      continue
    }
    set net [$output getNet]
    set far {}
    set loads 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set slew [pin_figure [db_pin $iterm] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit_ps} {
        lappend far $iterm
      }
    }
    if {$worst > $split_ps && [llength $far] > 0} {
      lappend splits [list $inst $net $far $loads $worst]
    }
  }
  set count 0
  foreach split $splits {
    lassign $split inst net far loads worst
    incr count
    # Halfway between the driver and the middle of the far loads
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $far {
      lassign [inst_center_um [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      lappend pins [db_pin $iterm]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set far_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set far_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    lassign [inst_center_um $inst] driver_x driver_y
    set x [expr {($driver_x + $far_x) / 2}]
    set y [expr {($driver_y + $far_y) / 2}]
    set rule [$net getNonDefaultRule]
    set net_name [$net getName]
    set cell [[$inst getMaster] getName]
    log_cmd insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_split_$count -net_name eco_clock_split_net_$count
    # insert_buffer appends a number to the names that it is given, so the new net and buffer are found from a moved load
    lassign [new_driver [lindex $far 0] $net_name] new_net new_inst
    if {$new_inst eq "NULL"} {
      utl::error FLW 1020 "eco: the split of $net_name made no buffer"
    }
    place_center_um $new_inst $x $y
    $new_net setSigType CLOCK
    if {$rule ne "NULL"} {
      $new_net setNonDefaultRule $rule
    }
    utl::info FLW 1021 [format "eco: clock net %s (%s, %d loads, worst %.1f ps at SS): %d loads over %.0f ps moved to %s on %s at (%.1f, %.1f) um" \
      $net_name $cell $loads $worst [llength $far] $limit_ps [$new_inst getName] [$new_net getName] $x $y]
  }
  utl::info FLW 1022 "eco: $count clock nets split"
}

# Name a cell's smaller siblings of the same function and threshold, smallest first
proc smaller_masters {master} {
  if {[dict exists $::smaller_cache [$master getName]]} {
    return [dict get $::smaller_cache [$master getName]]
  }
  set result [find_smaller_masters $master]
  dict set ::smaller_cache [$master getName] $result
  return $result
}
set smaller_cache {}

proc find_smaller_masters {master} {
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt]} {
    return {}
  }
  set siblings {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set sibling [[ord::get_db] findMaster $name]
    if {$barred || $sibling eq "NULL" || [$sibling getWidth] >= [$master getWidth] || [$sibling getHeight] != [$master getHeight]} {
      continue
    }
    lappend siblings [list [$sibling getWidth] $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -unique $siblings]] {lindex $item 1}]
}

# Step data cells with slack to spare down to smaller cells
proc recover_area {target_um2 slack_ps keep_ps slew_ps trials} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] ne "SIGNAL"} {
        set skip 1
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$skip || $output eq ""} {
      continue
    }
    set smaller [smaller_masters $master]
    if {[llength $smaller] == 0} {
      continue
    }
    set pin [db_pin $output]
    if {[llength [get_property $pin clocks]] > 0 || [pin_figure $pin slack_max] < $slack_ps} {
      continue
    }
    set smallest [[ord::get_db] findMaster [lindex $smaller 0]]
    set saving [expr {([$master getWidth] - [$smallest getWidth]) * [$master getHeight]}]
    lappend candidates [list $saving [$inst getName] $smaller]
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]
  utl::info FLW 1023 "eco: [llength $candidates] cells with $slack_ps ps of setup slack at SS have a smaller sibling"
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set saved 0.0
  set swaps 0
  set tried 0
  foreach candidate $candidates {
    if {$saved >= $target_um2 || $tried >= $trials} {
      break
    }
    incr tried
    if {$tried % 500 == 0} {
      utl::info FLW 1029 [format "eco: area recovery: %d tried, %d stepped down, %.1f um2 saved" $tried $swaps $saved]
    }
    lassign $candidate saving name smaller
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    foreach sibling $smaller {
      replace_cell [get_cells $name] $sibling
      set ok 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_pin [db_pin $iterm]
        }
      }
      if {[pin_figure $output_pin slack_max] < $keep_ps} {
        set ok 0
      } else {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output_pin]] {
          if {[pin_figure $pin slew_max] > $slew_ps} {
            set ok 0
            break
          }
        }
      }
      if {$ok} {
        set new [[ord::get_db] findMaster $sibling]
        set old [[ord::get_db] findMaster $original]
        set saved [expr {$saved + ([$old getWidth] - [$new getWidth]) * [$old getHeight] / $dbu2}]
        incr swaps
        break
      }
      replace_cell [get_cells $name] $original
    }
  }
  utl::info FLW 1024 [format "eco: %d of %d tried cells stepped down, %.1f um2 saved" $swaps $tried $saved]
}

# Put buffers in front of the paths left under the hold target
# Pins are kept as objects, not names, because get_pins reads the brackets in the stores' names as patterns. A pin object stays valid while its cell does; path objects do not outlive a netlist change.
proc endpoint_hold {endpoint} {
  set path_ends [find_timing_paths -path_delay min -corner fast -to $endpoint]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

# The input pins of an endpoint's worst hold path, from the launch towards the endpoint
proc hold_path_loads {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
  set backwards {}
  foreach pin [[$path_end path] pins] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      break
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isSequential] && $pin ne $endpoint} {
      break
    }
    if {[get_property $pin direction] eq "input"} {
      lappend backwards $pin
    }
  }
  return [lreverse $backwards]
}

proc insert_hold_buffers {target_ps guard_ps cell per_endpoint limit} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $target_ps -group_path_count 5000 -endpoint_path_count 1] {
    lappend endpoints [$path_end pin]
  }
  utl::info FLW 1025 "eco: [llength $endpoints] endpoints under $target_ps ps of hold slack at FF after the hold repair"
  set count 0
  set mended 0
  set left {}
  foreach endpoint $endpoints {
    for {set round 0} {$round < $per_endpoint && $count < $limit && [endpoint_hold $endpoint] < $target_ps} {incr round} {
      set chosen ""
      foreach pin [hold_path_loads $endpoint] {
        if {[llength [get_property $pin clocks]] > 0} {
          continue
        }
        if {[pin_figure $pin slack_max] >= $guard_ps} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        break
      }
      set iterm [sta::sta_to_db_pin $chosen]
      set inst [$iterm getInst]
      set net [get_nets -of_objects $chosen]
      set old_net_name [[$iterm getNet] getName]
      incr count
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $chosen] -location [inst_center_um $inst] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      lassign [new_driver $iterm $old_net_name] new_net buffer
      if {$buffer eq "NULL"} {
        utl::error FLW 1026 "eco: no hold buffer made at [get_full_name $chosen]"
      }
      place_center_um $buffer {*}[inst_center_um $inst]
    }
    set slack [endpoint_hold $endpoint]
    if {$slack >= $target_ps} {
      incr mended
    } else {
      lappend left [format "%s %.1f ps" [get_full_name $endpoint] $slack]
    }
  }
  utl::info FLW 1027 "eco: $count hold buffers ($cell) inserted, $mended of [llength $endpoints] endpoints reach $target_ps ps"
  foreach item $left {
    utl::info FLW 1028 "eco: left under the hold target: $item"
  }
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

  # Split the clock nets with the worst slew, before the trunk is held, so that the repairs below see the new clock arrivals
  split_clock_nets $split_clock_ps $clock_limit_ps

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

  # Recover area on paths with slack to spare, ahead of the hold repair, which then sees the slower cells
  recover_area $area_target_um2 $area_slack_ps $area_keep_ps $area_slew_ps $area_trials

  # Repair hold with delay cells first
  # The kit's delay cells match the flow's bar on weak cells (*xp*), so they are freed for the first pass only, as after the tree. Both passes are bounded, because at global route one scan input held hold repair for 1,670 rounds (run 23).
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing_helper -hold -max_passes $::env(JIRD_ECO_HOLD_PASSES)
  set_dont_use $hold_cells
  repair_timing_helper -hold -max_passes $::env(JIRD_ECO_HOLD_PASSES)
  insert_hold_buffers $hold_target_ps $hold_setup_guard_ps $hold_cell $hold_per_endpoint $hold_buffers_max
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

# Check the new routes with the router's checker over the whole die, and route the nets of its markers away from its tiles' edges again
# The router counted run 50's reroute clean after its ninth iteration, and sign-off's routing check found a corner-spacing marker on M3 between two of its wires (flow/route_check.tcl).
source $::env(JIRD_ROUTE_CHECK_TCL)
jird_route_check 5_4_eco [list route_in_detail $block $route_args]
set router_violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  utl::error FLW 973 "eco: nets are left unrouted"
}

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
