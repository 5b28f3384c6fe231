# Scan port buffers

set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Place a new buffer at its port, inside the core
# Detailed placement legalizes it afterwards.
proc ::scan_port_buffer {block master bterm} {
  set core_box [$block getCoreArea]
  set name "scan_port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffer every scan port that meets logic directly
# The chains are stitched straight onto the ports, so a scan input can reach its first flop, and a scan output can share the last stage's net with that flop's functional loads.
set added 0
for {set index 0} {$index < 16} {incr index} {
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_${direction}\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan_ports: [$bterm getName] has no net"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    set others [expr {[llength [$net getBTerms]] - 1}]

    if {$direction eq "in"} {
      if {[llength $loads] == 1 && $others == 0 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
      }
      set buffer [::scan_port_buffer $block $port_buffer_master $bterm]
      set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    } else {
      # Rename a net that keeps the port's name without the port
      # Verilog writes a net of the port's name as the port itself. When the stitch moves the port onto the chain's last net, the net that the port leaves keeps the port's name if it still has functional loads, and the final netlist then joins that net to the port (scan_out[5] and scan_out[8] in run 41).
      set port_name [$bterm getName]
      set namesake [$block findNet $port_name]
      if {$namesake ne "NULL" && [$namesake getId] != [$net getId]} {
        $namesake rename "scan_out_former_$index"
        utl::info FLW 981 "scan_ports: net $port_name renamed scan_out_former_$index, since the port has left it"
      }
      if {[llength $loads] == 0 && $others == 0 && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set buffer [::scan_port_buffer $block $port_buffer_master $bterm]
      # The port's new net takes the port's name, and the chain's last net gives it up
      if {[$net getName] eq $port_name} {
        $net rename "scan_out_unbuffered_$index"
      }
      set buffered [odb::dbNet_create $block $port_name]
      $bterm disconnect
      $bterm connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    }
    incr added
  }
}
utl::info FLW 968 "scan_ports: $added scan ports buffered"
