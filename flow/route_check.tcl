# Route check: the detailed router's checker on the whole routed database, and the nets that it marks routed again
#
# The detailed router counts violations in its own worker tiles, whose offsets change from one iteration to the next, so a violation can pass its last count: run 50's ECO reroute ended with 0 violations after its ninth iteration, and sign-off's routing check, which runs the router's checker afresh, found a corner-spacing marker on M3 between two of the new wires. This procedure runs the same checker (drt::check_drc) over the whole die, removes the wires of every signal net that a marker names, routes again with the caller's command and checks again.
#
# The checker works in tiles of 7 global-routing cells. It also reports markers on the tiles' edges, some of them false where a shape is cut by the tile, and sign-off leaves the false ones out. On the stock gcd design of the flow (asap7), the route stage left 5 markers, all on such edges, and routing their 3 nets again cleared all 5, so markers on the edges are routed again as well. A marker counts as a tile-edge marker when it lies within JIRD_ROUTE_CHECK_EDGE_UM of an inner tile edge. Rounds go on while markers name signal nets, up to JIRD_ROUTE_CHECK_ROUNDS reroutes, and stop early when a round leaves the same markers as the one before it. A marker away from the tile edges that is still there then stops the flow. Tile-edge markers that are left are listed in the report and as a warning, and sign-off judges them.

# Each round writes REPORTS_DIR/<tag>_route_check_<round>.rpt (the checker's report) and REPORTS_DIR/<tag>_route_check_<round>.txt (each marker with its class and nets). A line of the checker's report that the parser does not know stops the flow.

proc jird_route_check_parse {report} {
  set markers {}
  set marker {}
  set channel [open $report r]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set marker [dict create type [string trim $type] sources {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      if {$marker eq ""} {
        close $channel
        utl::error FLW 1021 "route check: $report line $line_number: sources before a violation type"
      }
      dict set marker sources [string trim $sources]
    } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      if {$marker eq ""} {
        close $channel
        utl::error FLW 1021 "route check: $report line $line_number: box before a violation type"
      }
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      close $channel
      utl::error FLW 1022 "route check: $report line $line_number not understood: $line"
    }
  }
  close $channel
  if {$marker ne ""} {
    utl::error FLW 1021 "route check: $report ends inside a marker"
  }
  return $markers
}

# Inner edges of the checker's tiles, in um, along one axis of the global-routing grid
proc jird_route_check_tile_edges {grid dbu} {
  set edges {}
  set count [llength $grid]
  for {set index 7} {$index < $count} {incr index 7} {
    lappend edges [expr {double([lindex $grid $index]) / $dbu}]
  }
  return $edges
}

proc jird_route_check_near {low high edges limit} {
  foreach edge $edges {
    if {$low - $limit <= $edge && $edge <= $high + $limit} {
      return 1
    }
  }
  return 0
}

# The signal nets that a marker names, directly or through an instance pin
proc jird_route_check_nets {block sources} {
  set nets {}
  foreach source $sources {
    if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
      utl::error FLW 1023 "route check: marker source not understood: $source"
    }
    set net NULL
    switch -- $kind {
      net {
        set net [$block findNet $name]
      }
      iterm {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      bterm {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      }
      default {
        continue
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}

# Run the check, and route the marked nets again while markers are left
# tag names the reports; reroute is a command prefix that routes the nets without wires (detailed_route and its arguments, or a procedure around it).
proc jird_route_check {tag reroute} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 1024 "route check: the database has no global-routing grid"
  }
  set x_edges [jird_route_check_tile_edges [$grid getGridX] $dbu]
  set y_edges [jird_route_check_tile_edges [$grid getGridY] $dbu]
  set edge_um $::env(JIRD_ROUTE_CHECK_EDGE_UM)
  set rounds $::env(JIRD_ROUTE_CHECK_ROUNDS)
  set previous {}

  for {set round 0} {1} {incr round} {
    set start [clock seconds]
    set report $::env(REPORTS_DIR)/${tag}_route_check_$round.rpt
    file delete $report
    drt::check_drc -output_file $report
    if {![file exists $report]} {
      utl::error FLW 1025 "route check: the checker wrote no report $report"
    }
    set markers [jird_route_check_parse $report]

    set interior 0
    set edge 0
    set all_nets {}
    set listing [open $::env(REPORTS_DIR)/${tag}_route_check_$round.txt w]
    foreach marker $markers {
      lassign [dict get $marker box] x1 y1 x2 y2
      if {[jird_route_check_near $x1 $x2 $x_edges $edge_um] || [jird_route_check_near $y1 $y2 $y_edges $edge_um]} {
        set class tile_edge
        incr edge
      } else {
        set class interior
        incr interior
      }
      set nets [jird_route_check_nets $block [dict get $marker sources]]
      lappend all_nets {*}$nets
      puts $listing [format "%-9s %-24s %-4s (%s, %s) - (%s, %s) um  %s  nets: %s" $class \
        [string map {" " _} [dict get $marker type]] [dict get $marker layer] $x1 $y1 $x2 $y2 \
        [dict get $marker sources] [join $nets " "]]
    }
    close $listing
    set all_nets [lsort -unique $all_nets]
    utl::info FLW 1020 "route check ($tag, round $round): [llength $markers] markers, $interior away from the checker's tile edges and $edge on them, in [expr {[clock seconds] - $start}] s"

    set signature [lsort [lmap marker $markers {list [dict get $marker type] [dict get $marker layer] [dict get $marker box]}]]
    set done [expr {[llength $all_nets] == 0 || $round >= $rounds || ($round > 0 && $signature eq $previous)}]
    set previous $signature
    if {$done} {
      if {$interior > 0} {
        utl::error FLW 1027 "route check ($tag): $interior markers away from the checker's tile edges after $round reroutes, listed in ${tag}_route_check_$round.txt"
      }
      if {$edge > 0} {
        utl::warn FLW 1026 "route check ($tag): $edge markers left on the checker's tile edges after $round reroutes, listed in ${tag}_route_check_$round.txt"
      }
      return
    }
    # Remove the wires of every signal net that a marker names, and route them again
    set removed 0
    foreach name $all_nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    utl::info FLW 1029 "route check ($tag, round $round): wires of $removed nets removed ([join $all_nets { }]), routing again"
    set start [clock seconds]
    {*}$reroute
    utl::info FLW 1030 "route check ($tag, round $round): routed again in [expr {([clock seconds] - $start) / 60}] min"
  }
}
