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
