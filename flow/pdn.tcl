# Power grid

set side $::env(DIE_SIDE)
set margin [lindex $::env(CORE_AREA) 0]
set core_half [expr {$side / 2.0 - $margin}]
set core_end [expr {$side - 2 * $margin}]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sets: layer, width, pitch of one VDD and VSS pair, first offset from the core's lower-left corner, last offset
# The pitches give about 40% of M7 to the supplies in both legs, and about 40% of M6 in the left leg and 30% in the lower leg, where the buses run.
# Up to run 46 the lower leg's M7 pitch was 3.648 um (30%). Its straps are fed only at the south edge and the notch's south edge, and the drop peaked halfway between: 3.03% on VDD on run 46.
# The same database with the grid rebuilt at a 2.752 um pitch read 2.66% on VDD and 2.60% on VSS (runs/supply_grid.rst). Signal routing used 6.8% of M7 on run 46's global route.
set m7_width 0.544
set m6_width 0.288
set strap_sets [list \
  [list M7 $m7_width 2.752 1.6 [expr {$core_half - 2.0}]] \
  [list M7 $m7_width 2.752 [expr {$core_half + 1.6}] [expr {$core_end - 2.0}]] \
  [list M6 $m6_width 1.920 0.5 [expr {$core_half - 1.0}]] \
  [list M6 $m6_width 1.472 [expr {$core_half + 0.5}] [expr {$core_end - 0.5}]]]

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Add the M6 and M7 straps of each leg
foreach strap_set $strap_sets {
  lassign $strap_set layer width pitch first last
  set count [expr {int(($last - $first) / $pitch) + 1}]
  set spacing [expr {$pitch / 2.0 - $width}]
  set extend [expr {$layer eq "M7" ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $first -number_of_straps $count {*}$extend
}

# Add the M7 edge pairs along the west edge, the notch's west edge and the east edge
set edge_spacing 0.256
set pair_width [expr {2 * $m7_width + $edge_spacing}]
foreach offset [list 0.0 [expr {$core_half - $pair_width}] [expr {$core_end - $pair_width}]] {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $edge_spacing -pitch [expr {2 * $pair_width}] \
    -offset $offset -number_of_straps 1 -extend_to_boundary
}

# Connect the layers
# pdngen puts M6 to M7 cuts 34 nm apart, and the rule deck asks for 45 nm, so the cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Memory grid
# The memories' supply pins are M4 bars across the whole macro. The core grid's M5 pitch can miss an 8.36 um macro, so each memory gets its own M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
