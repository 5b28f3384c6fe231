# Route check: the detailed router's checker on the whole routed database, and the nets that it marks routed again
#
# The detailed router counts violations in its own worker tiles, whose offsets change from one iteration to the next, so a violation can pass its last count: run 50's ECO reroute ended with 0 violations after its ninth iteration, and sign-off's routing check, which runs the router's checker afresh, found a corner-spacing marker on M3 between two of the new wires. This procedure runs the same checker (drt::check_drc) over the whole die, removes the wires of every signal net that an interior marker (below) names, routes again with the caller's command and checks again.
#
# The checker works in tiles of 7 global-routing cells, and reads each tile's shapes out to 2000 database units beyond it (the router's MTSAFEDIST, unless non-default or minimum-cut rules widen it; run 53's markers fit 2000; the self-test sets other values through JIRD_ROUTE_CHECK_EXT_DBU). A shape cut at the edge of that reach looks short or ends early, so the checker also reports false markers along the tiles' edges and along the edges of their reach, and sign-off leaves the false ones out. On run 53's route stage (this design, die 272.16 um, global-routing cells of 0.57 um, so tiles of 3.99 um and a reach of 2.0 um), all 726 markers of the first check lay within 0.1 um of a tile edge shifted by the reach, none elsewhere; routing their 213 nets again left 429 new ones there, and routing those 70 nets again left 417, so routing such markers again does not converge. Run 49 came from the same inputs at the same thread count, and sign-off's routing check passed its route. A marker therefore counts as a tile-edge marker when it lies within JIRD_ROUTE_CHECK_EDGE_UM of an inner tile edge or of such an edge shifted by the reach either way, and only the nets of the other markers (interior markers) are routed again. Rounds go on while interior markers name signal nets, up to JIRD_ROUTE_CHECK_ROUNDS reroutes, and stop early when a round leaves the same markers as the one before it. An interior marker that is still there then stops the flow. Tile-edge markers are listed in the report and as a warning, and sign-off judges them.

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
        utl::error FLW 1041 "route check: $report line $line_number: sources before a violation type"
      }
      dict set marker sources [string trim $sources]
    } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      if {$marker eq ""} {
        close $channel
        utl::error FLW 1041 "route check: $report line $line_number: box before a violation type"
      }
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      close $channel
      utl::error FLW 1042 "route check: $report line $line_number not understood: $line"
    }
  }
  close $channel
  if {$marker ne ""} {
    utl::error FLW 1041 "route check: $report ends inside a marker"
  }
  return $markers
}

# Inner edges of the checker's tiles, and those edges shifted by the reach either way, in um, along one axis of the global-routing grid
proc jird_route_check_tile_edges {grid dbu reach} {
  set edges {}
  set count [llength $grid]
  for {set index 7} {$index < $count} {incr index 7} {
    set edge [lindex $grid $index]
    foreach shift [list 0 [expr {-$reach}] $reach] {
      lappend edges [expr {double($edge + $shift) / $dbu}]
    }
  }
  return [lsort -real -unique $edges]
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
# The sources are split at white space, not read as a Tcl list, since a list would drop the backslashes of escaped names. A source that names a net, pin or port that the database does not have stops the flow.
proc jird_route_check_nets {block sources} {
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
      utl::error FLW 1043 "route check: marker source not understood: $source"
    }
    set net NULL
    switch -- $kind {
      net {
        set net [$block findNet $name]
      }
      iterm {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          utl::error FLW 1048 "route check: marker source not found in the database: $source"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
      }
      bterm {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          utl::error FLW 1048 "route check: marker source not found in the database: $source"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
          continue
        }
      }
      default {
        continue
      }
    }
    if {$net eq "NULL"} {
      utl::error FLW 1048 "route check: marker source not found in the database: $source"
    }
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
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
    utl::error FLW 1044 "route check: the database has no global-routing grid"
  }
  set reach [expr {[info exists ::env(JIRD_ROUTE_CHECK_EXT_DBU)] ? $::env(JIRD_ROUTE_CHECK_EXT_DBU) : 2000}]
  set x_edges [jird_route_check_tile_edges [$grid getGridX] $dbu $reach]
  set y_edges [jird_route_check_tile_edges [$grid getGridY] $dbu $reach]
  set edge_um $::env(JIRD_ROUTE_CHECK_EDGE_UM)
  set rounds $::env(JIRD_ROUTE_CHECK_ROUNDS)
  set previous {}

  for {set round 0} {1} {incr round} {
    set start [clock seconds]
    set report $::env(REPORTS_DIR)/${tag}_route_check_$round.rpt
    file delete $report
    drt::check_drc -output_file $report
    if {![file exists $report]} {
      utl::error FLW 1045 "route check: the checker wrote no report $report"
    }
    set markers [jird_route_check_parse $report]

    set interior 0
    set edge 0
    set interior_nets {}
    set interior_markers {}
    set listing [open $::env(REPORTS_DIR)/${tag}_route_check_$round.txt w]
    foreach marker $markers {
      lassign [dict get $marker box] x1 y1 x2 y2
      set nets [jird_route_check_nets $block [dict get $marker sources]]
      if {[jird_route_check_near $x1 $x2 $x_edges $edge_um] || [jird_route_check_near $y1 $y2 $y_edges $edge_um]} {
        set class tile_edge
        incr edge
      } else {
        set class interior
        incr interior
        lappend interior_nets {*}$nets
        lappend interior_markers [list [dict get $marker type] [dict get $marker layer] [dict get $marker box]]
      }
      puts $listing [format "%-9s %-24s %-4s (%s, %s) - (%s, %s) um  %s  nets: %s" $class \
        [string map {" " _} [dict get $marker type]] [dict get $marker layer] $x1 $y1 $x2 $y2 \
        [dict get $marker sources] [join $nets " "]]
    }
    close $listing
    set interior_nets [lsort -unique $interior_nets]
    utl::info FLW 1040 "route check ($tag, round $round): [llength $markers] markers, $interior away from the checker's tile edges and $edge on them, in [expr {[clock seconds] - $start}] s"

    set signature [lsort $interior_markers]
    set done [expr {[llength $interior_nets] == 0 || $round >= $rounds || ($round > 0 && $signature eq $previous)}]
    set previous $signature
    if {$done} {
      if {$interior > 0} {
        utl::error FLW 1047 "route check ($tag): $interior markers away from the checker's tile edges after $round reroutes, listed in ${tag}_route_check_$round.txt"
      }
      if {$edge > 0} {
        utl::warn FLW 1046 "route check ($tag): $edge markers left on the checker's tile edges after $round reroutes, listed in ${tag}_route_check_$round.txt"
      }
      return
    }
    # Remove the wires of every signal net that an interior marker names, and route them again
    set removed 0
    foreach name $interior_nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    utl::info FLW 1049 "route check ($tag, round $round): wires of $removed nets removed ([join $interior_nets { }]), routing again"
    set start [clock seconds]
    {*}$reroute
    utl::info FLW 1050 "route check ($tag, round $round): routed again in [expr {([clock seconds] - $start) / 60}] min"
  }
}
