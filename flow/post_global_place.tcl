# After global placement

# Drop the partial blockages
# They steer the global placer only (see the memory placement). Taken out here, they reach neither the legalizer nor the layout.
set partial_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr partial_blockages
  }
}
utl::info FLW 927 "post global placement: $partial_blockages partial placement blockages removed"

# Stitch the scan chains by location, then check the constraints on the stitched netlist
set hook_dir [file dirname [info script]]
source $hook_dir/scan_stitch.tcl
source $hook_dir/checks/constrained.tcl
