# Scan enable timing in the flow

# The flow leaves scan_en free so that shift paths get hold repair. It changes only in shift mode, whose 10 ns clock gives it ten core periods, so its setup is timed over ten periods and its hold stays at the usual edge. Sign-off times it in shift mode against the 10 ns shift clocks, and holds it at 0 in functional mode.
if {[info exists ::env(JIRD_TEST_FREE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
