# Hand-off views of one corner

# Load one corner only. With two corners in one session the fast view takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(JIRD_CORNER)
set views $::env(JIRD_VIEWS)
set design $::env(DESIGN_NAME)
file mkdir $views/checks
source [file join [file dirname [info script]] views_common.tcl]
define_corners $corner
set libraries [corner_libraries $corner]
foreach library $libraries {
  read_liberty -corner $corner $library
}
set listing [open $views/checks/libraries_$corner.txt w]
puts $listing [join $libraries "\n"]
close $listing
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
report_parasitic_annotation

# Derive the boundary constraints from the functional SDC
# The port budgets count from the registers' mean clock arrival, which the model cannot see, so the delays count from the clock port here. The ports' arcs do not depend on the delay values.
# The derates are left out, because a model arc holds one delay for early and late paths alike, and the top applies its own.
# The port drivers are left out too, because write_timing_model counts a port's driving cell into every arc of the port, and the top adds its own driver again.
set source [open $::env(JIRD_SDC)]
set text [read $source]
close $source
set count 0
incr count [regsub -line {^source /opt/signoff/sdc\.tcl$} $text {} text]
incr count [regsub -all -line {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text]
incr count [regexp -line {^set_driving_cell .* \[all_inputs\]$} $text driver]
incr count [regsub -line {^set_driving_cell .*$} $text {} text]
incr count [regsub -all -line {^\s*set_timing_derate .*$} $text {} text]
if {$count != 11} {
  utl::error FLW 951 "views: expected eleven matches in $::env(JIRD_SDC), found $count"
}
set driver [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $driver]
set boundary [open $views/checks/model_$corner.sdc w]
puts $boundary "# Boundary constraints of the timing model, written by scripts/write_views.tcl from $::env(JIRD_SDC)"
puts $boundary $text
close $boundary
set boundary [open $views/checks/ports_$corner.sdc w]
puts $boundary "# Boundary constraints for timing the ports, written by scripts/write_views.tcl from $::env(JIRD_SDC)"
puts $boundary $text
puts $boundary "\n# Port drivers, as the block was closed with them"
puts $boundary $driver
close $boundary

# Write the timing model, with scan held off
unset -nocomplain ::env(JIRD_TEST_FREE)
source $views/checks/model_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# Drop the supply pins from the model
# Each M7 supply pin is a port of its own, and the model would list every one as an input without arcs.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set model [open $views/${design}_$corner.lib]
set text [read $model]
close $model
set dropped 0
foreach name $supplies {
  incr dropped [regsub "\n\\s*pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text {} text]
}
if {$dropped != [llength $supplies]} {
  utl::error FLW 953 "views: dropped $dropped of [llength $supplies] supply pins from the model"
}
set model [open $views/${design}_$corner.lib w]
puts -nonewline $model $text
close $model
puts "views: wrote ${design}_$corner.lib without its $dropped supply pins"

# Report the worst slack of every port from the routed database, with the port drivers
eval $driver
write_port_slacks $views/checks/ports_routed_$corner.tsv

# Write the netlists and the wrapper for timing the model, once
if {$corner eq "slow"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -include_pwr_gnd $views/${design}_lvs.v

  # Join the supply ports to their nets in the LVS netlist
  # Every supply pin is a port of its own (VDD_1 and on, as the GDS labels name them), and write_verilog leaves them apart from the VDD and VSS nets that the cells use.
  set joins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend joins "  assign [$bterm getName] = [[$bterm getNet] getName];"
    }
  }
  set netlist [open $views/${design}_lvs.v]
  set text [read $netlist]
  close $netlist
  set end [string last "endmodule" $text]
  set netlist [open $views/${design}_lvs.v w]
  puts -nonewline $netlist [string range $text 0 [expr {$end - 1}]]
  puts $netlist [join $joins "\n"]
  puts -nonewline $netlist [string range $text $end end]
  close $netlist
  puts "views: joined [llength $joins] supply ports to their nets in ${design}_lvs.v"

  # Write the netlist for simulation without supplies and physical cells
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  puts "views: wrote ${design}_lvs.v with physical cells and supplies, $design.v without them"

  # Write a wrapper with the block's signal ports around the model
  set wrapper [open $views/checks/model_top.v w]
  set ports {}
  set declarations {}
  set bits {}
  set directions {}
  foreach name [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    set direction [get_property [get_ports $name] direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set directions $base $direction
      dict lappend bits $base $bit
    } else {
      lappend ports $name
      lappend declarations "  $direction $name;"
    }
  }
  dict for {base indices} $bits {
    set indices [lsort -integer $indices]
    lappend ports $base
    lappend declarations "  [dict get $directions $base] \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  puts $wrapper "// Wrapper around the timing model, written by scripts/write_views.tcl"
  puts $wrapper "module ${design}_model_top ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  $design block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}
puts "views: $corner done"
