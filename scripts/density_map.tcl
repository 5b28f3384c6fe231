# Cell density over the core, in square bins
#
# Reads the database named by JIRD_ODB and prints, for each bin of JIRD_BIN um
# (20 by default), the standard-cell area as a share of the bin's area, then
# the share that the unit named by JIRD_UNIT (neighbor_store by default) holds.
# Bins are keyed by the cell's origin, so a bin on the core's edge or beside a
# macro reads low. A database without placed standard cells fails.

set odb_file $::env(JIRD_ODB)
set bin [expr {[info exists ::env(JIRD_BIN)] ? $::env(JIRD_BIN) : 20.0}]
set unit [expr {[info exists ::env(JIRD_UNIT)] ? $::env(JIRD_UNIT) : "neighbor_store"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array set area {}
array set unit_area {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {int($x / ($bin * $dbu))}],[expr {int($y / ($bin * $dbu))}]"
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![info exists area($key)]} {
    set area($key) 0.0
    set unit_area($key) 0.0
  }
  set area($key) [expr {$area($key) + $cell_area}]
  if {[string match "$unit/*" [$inst getName]]} {
    set unit_area($key) [expr {$unit_area($key) + $cell_area}]
  }
  incr cells
}
if {$cells == 0} {
  puts "density_map: FAIL: no placed standard cell in $odb_file"
  exit 1
}

set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / ($bin * $dbu)))}]
set rows [expr {int(ceil([$die yMax] / ($bin * $dbu)))}]
puts "density_map: $cells placed cells in $odb_file, [format %g $bin] um bins, lower-left corner of each bin"
foreach {label table} [list "cell area, % of bin" area "$unit area, % of bin" unit_area] {
  puts "== $label"
  set header "y\\x "
  for {set i 0} {$i < $columns} {incr i} {
    append header [format %5d [expr {int($i * $bin)}]]
  }
  puts $header
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line [format %4d [expr {int($j * $bin)}]]
    for {set i 0} {$i < $columns} {incr i} {
      set value 0.0
      if {[info exists ${table}($i,$j)]} {
        set value [set ${table}($i,$j)]
      }
      append line [format %5.0f [expr {100.0 * $value / ($bin * $bin)}]]
    }
    puts $line
  }
}
