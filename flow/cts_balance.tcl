# Clock tree balancing after CTS

# The tree is built with -no_insertion_delay, so every clock gate sits at the
# depth of a register. Each gate is then moved up its own branch until the
# registers behind it arrive with the free registers. The memories' clock pins
# get a buffer each, driven from the level that makes them arrive with the
# registers too.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(JIRD_CLOCK_BUFFER)]
set buffer_delay $::env(JIRD_CLOCK_BUFFER_DELAY_PS)
set lead $::env(JIRD_GATE_LEAD_PS)
set group_size 6
set new_buffers 0

proc ::jird_is_buffer {cell} {
  string match BUF* [get_property $cell ref_name]
}

proc ::jird_output {cell} {
  get_pins -of_objects $cell -filter "direction==output"
}


proc ::jird_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Walk down from a net through buffers
# Returns the register clock pins and clock gate pins reached.
proc ::jird_walk {net} {
  set registers {}
  set gates {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    foreach load [get_pins -of_objects $current -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[::jird_is_buffer $cell]} {
        lappend stack [get_nets -of_objects [::jird_output $cell]]
      } elseif {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $load
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      }
    }
  }
  list $registers $gates
}

# List the nets above a sink pin, nearest first, with the arrival at each driver
proc ::jird_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![::jird_is_buffer $cell]} {
      break
    }
    lappend chain [list [sta::sta_to_db_net $net] [::jird_arrival $driver]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $chain
}

# Pick the net of a chain whose arrival is closest to a target
proc ::jird_pick {chain target} {
  set best ""
  set best_error 0
  foreach item $chain {
    lassign $item net arrival
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $item
      set best_error $error
    }
  }
  return $best
}

proc ::jird_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [::jird_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Place a clock buffer that drives a list of pins from a net
proc ::jird_add_buffer {name net iterms x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::jird_clock_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set output_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  return $inst
}
set ::jird_clock_master $clock_buffer

# Remove clock buffers that no longer drive anything
proc ::jird_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || ![string match *clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        continue
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Put a strong buffer at the clock port
# The port's driving cell would otherwise drive the long wire to the tree's root and give its first buffer a slow edge.
foreach clock_port {core_clk} {
  set bterm [$block findBTerm $clock_port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  ::jird_add_buffer clkbuf_port_$clock_port $port_net $loads $x $y
  incr new_buffers
}
estimate_parasitics -placement

# Measure the free registers and the gates
lassign [::jird_walk [get_nets -of_objects [get_pins clkbuf_port_core_clk/Y]]] free_registers gates
set free_mean [::jird_mean $free_registers]
utl::info FLW 960 [format "clock balance: %d free registers at %.1f ps on average, %d clock gates" \
  [llength $free_registers] $free_mean [llength $gates]]

# Choose a level for each gate
# A gate should be clocked as much ahead of the free registers as its own branch takes, and a little more. The gated stores are written from free registers over short paths, so gated registers that arrive late need a hold buffer on every bit, while early ones cost setup on a few write paths only.
set moves {}
foreach gate $gates {
  set cell [get_cells -of_objects $gate]
  lassign [::jird_walk [get_nets -of_objects [::jird_output $cell]]] gated_registers
  if {[llength $gated_registers] == 0} {
    continue
  }
  set branch [expr {[::jird_mean $gated_registers] - [::jird_arrival $gate]}]
  set target [expr {$free_mean - $lead - $branch}]
  set chain [::jird_chain $gate]
  set iterm [sta::sta_to_db_pin $gate]
  set box [[$iterm getInst] getBBox]
  lappend moves [list $iterm $target $chain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the gates by the net picked for them
# A few gates join that net directly. More get buffers of their own, one level higher, in groups by location, so that no tree net takes many long wires.
set by_net {}
foreach move $moves {
  lassign $move iterm target chain
  set picked [::jird_pick $chain $target]
  dict lappend by_net [[lindex $picked 0] getName] $move
}
set moved 0
dict for {net_name group} $by_net {
  if {[llength $group] <= 2} {
    foreach move $group {
      lassign $move iterm target chain
      set net [lindex [::jird_pick $chain $target] 0]
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    continue
  }
  set group [lsort -integer -index 3 $group]
  for {set first 0} {$first < [llength $group]} {incr first $group_size} {
    set part [lrange $group $first [expr {$first + $group_size - 1}]]
    set target 0.0
    set x 0
    set y 0
    set iterms {}
    foreach move $part {
      lassign $move iterm gate_target chain gate_x gate_y
      set target [expr {$target + $gate_target}]
      incr x $gate_x
      incr y $gate_y
      lappend iterms $iterm
    }
    set count [llength $part]
    set target [expr {$target / $count - $buffer_delay}]
    set net [lindex [::jird_pick [lindex $part 0 2] $target] 0]
    ::jird_add_buffer clkbuf_gate_$new_buffers $net $iterms [expr {$x / $count}] [expr {$y / $count}]
    incr new_buffers
    incr moved $count
  }
}
utl::info FLW 961 "clock balance: $moved clock gates moved up their branches"

# Correct each gate once more against the loaded tree
# A directly joined gate, or the buffer of a group, moves along its own branch by the error that remains.
estimate_parasitics -placement
lassign [::jird_walk [get_nets -of_objects [get_pins clkbuf_port_core_clk/Y]]] free_registers
set free_mean [::jird_mean $free_registers]
set errors {}
foreach gate [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~ICG*"] -filter "direction==input"] {
  if {![get_property $gate is_clock]} {
    continue
  }
  lassign [::jird_walk [get_nets -of_objects [::jird_output [get_cells -of_objects $gate]]]] gated_registers
  if {[llength $gated_registers] == 0} {
    continue
  }
  set error [expr {[::jird_mean $gated_registers] - $free_mean + $lead}]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gate] -filter "direction==output"]]
  if {[string match clkbuf_gate_* [get_full_name $driver]]} {
    dict lappend errors [get_full_name $driver] $error
  } else {
    dict lappend errors [get_full_name $gate] $error
  }
}
set corrected 0
dict for {name values} $errors {
  set error 0.0
  foreach value $values {
    set error [expr {$error + $value / [llength $values]}]
  }
  if {abs($error) < 10} {
    continue
  }
  if {[string match clkbuf_gate_* $name]} {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  } else {
    set pin [get_pins $name]
  }
  set chain [::jird_chain $pin]
  set current [lindex $chain 0]
  set picked [::jird_pick $chain [expr {[lindex $current 1] - $error}]]
  if {[lindex $picked 0] ne [lindex $current 0]} {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [lindex $picked 0]
    incr corrected
  }
}
utl::info FLW 965 [format "clock balance: free registers at %.1f ps after the moves, %d gates or groups moved again" $free_mean $corrected]

# Join each memory clock pin through a buffer of its own
# The buffer sits at the pin and hangs from the nearest free register's branch, at the level that gives the registers' arrival.
set leaves {}
foreach register $free_registers {
  set iterm [sta::sta_to_db_pin $register]
  set box [[$iterm getInst] getBBox]
  lappend leaves [list $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach item $::jird_macro_clocks {
  lassign $item inst_name pin_name source
  if {$source ne "core_clk"} {
    utl::error FLW 962 "clock balance: $inst_name/$pin_name is clocked from '$source'"
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf register leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  set picked [::jird_pick [::jird_chain $nearest] [expr {$free_mean - $lead - $buffer_delay}]]
  set offset [expr {[$inst getOrient] eq "MY" ? 2 * $dbu : -4 * $dbu}]
  ::jird_add_buffer clkbuf_memory_$new_buffers [lindex $picked 0] {} [expr {$x + $offset}] $y
  set buffer [$block findInst clkbuf_memory_$new_buffers]
  $iterm connect [[$buffer getFirstOutput] getNet]
  incr new_buffers
  utl::info FLW 963 [format "clock balance: %s/%s from %s at %.1f ps, %.1f um from its nearest register" \
    $inst_name $pin_name [[lindex $picked 0] getName] [lindex $picked 1] [expr {$nearest_distance / double($dbu)}]]
}

# Correct each memory buffer against its pin's arrival
# A memory's clock pin loads its buffer far more than a register does, so the first pick arrives late.
estimate_parasitics -placement
set corrected 0
foreach buffer [get_cells clkbuf_memory_*] {
  set pin [get_pins -of_objects $buffer -filter "direction==input"]
  set loads [get_pins -of_objects [get_nets -of_objects [::jird_output $buffer]] -filter "direction==input"]
  set error [expr {[::jird_mean $loads] - $free_mean + $lead}]
  set chain [::jird_chain $pin]
  set picked [::jird_pick $chain [expr {[lindex $chain 0 1] - $error}]]
  if {[lindex $picked 0] ne [lindex $chain 0 0]} {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [lindex $picked 0]
    incr corrected
  }
}
utl::info FLW 966 "clock balance: $corrected memory buffers moved again"

# Drop the buffers left without loads
set removed [::jird_remove_idle_buffers]
utl::info FLW 964 "clock balance: $new_buffers buffers added, $removed idle buffers removed"
estimate_parasitics -placement
