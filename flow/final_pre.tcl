# Before the final report

# Keep the system's own obstructions
# The stock report deletes every routing obstruction before it writes the DEF, and the database refuses to delete one that the system reserved (ODB-1111), which stops the stage.
rename ::odb::dbObstruction_destroy ::jird_stock_obstruction_destroy
proc ::odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::jird_stock_obstruction_destroy $obstruction
}

# Drop the soft placement blockages
# The pin channels carry soft blockages for the placer only. The DEF writer keeps them, and the GDS conversion then draws them as boxes on a layer that the platform's stream map does not name (8 boxes on 26/0 in run 23).
set block [ord::get_db_block]
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
utl::info FLW 962 "final: $soft_blockages soft placement blockages removed"

# Give every port's net the port's name
# A net that carries a port's name without the port is written to Verilog as the port itself, so the port gets two drivers. Scan port buffering up to run 41 left the chain's last net with the port's name (scan_out[5] and scan_out[8] in run 41). Only names change here.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port_name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $port_name || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 1} {
    continue
  }
  set namesake [$block findNet $port_name]
  if {$namesake ne "NULL"} {
    set index 0
    while {[$block findNet "${port_name}_internal_$index"] ne "NULL"} {
      incr index
    }
    $namesake rename "${port_name}_internal_$index"
    utl::info FLW 963 "final: net $port_name renamed ${port_name}_internal_$index, since it does not carry its port"
  }
  $net rename $port_name
  incr renamed
}
utl::info FLW 964 "final: $renamed port nets given their port's name"
