# Top level power grid

# Turn the pre-placed registers back to their rows' orientation
# The scan swap recreates each flop upright, which puts the rails of a flipped row on the wrong pins.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  set y [lindex [$inst getLocation] 1]
  if {[dict exists $row_orient $y] && [$inst getOrient] ne [dict get $row_orient $y]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

# Connect every cell and slice to the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the spine and channels, M6 across the outline, M7 as the block's pins
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M3 -width $m3_strap_width -spacing $m3_strap_spacing -pitch $m3_strap_pitch -offset $m3_strap_offset

# Halve the M6 pitch over the slice rows
# Each slice's current enters at its M5 straps, so the drop along them falls with the distance to
# the nearest M6 strap. The spine keeps the wider pitch for its wires.
set spine_bottom [expr {$edge_channel_y + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
foreach {bottom top pitch} [list \
  0 $spine_bottom [expr {$m6_strap_pitch / 2}] \
  $spine_bottom $spine_top $m6_strap_pitch \
  $spine_top $die_height [expr {$m6_strap_pitch / 2}]] {
  set offset [expr {$bottom - $core_margin + $m6_strap_offset}]
  set count [expr {int(($top - $bottom - $m6_strap_offset) / $pitch) + 1}]
  add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $pitch -offset $offset -number_of_straps $count
}

# Add an M6 pair across the middle of each slice row
# The IR analysis feeds a slice's whole current into every one of its M5 straps at the slice's
# centre line. On the 5.4 um pitch that line falls midway between two pairs, and the 2.7 um of
# 0.12 um M5 on either side carried most of the top's drop.
set slice_centres {}
foreach inst [$block getInsts] {
  if {![string match $slice_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  lappend slice_centres [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}
foreach centre [lsort -real -unique $slice_centres] {
  set offset [expr {$centre - ($m6_strap_width + $m6_strap_spacing) / 2 - $core_margin}]
  add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $offset -number_of_straps 1
}

# Put one M7 pair in each gap between the chip bus bands
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $chip_bus_pitch -offset $m7_pair_offset

# Join the layers
# The M6 to M7 cuts are spread to 78 nm, because the generator's own via arrays break the V6 spacing rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Drop the M6 straps onto the slices' M5 supply pins
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}
