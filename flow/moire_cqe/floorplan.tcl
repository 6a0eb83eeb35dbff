# Top level slice placement

set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[string match $slice_pattern [$inst getName]]} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected eight instances matching $slice_pattern, found [llength $slices]"
}

# Check the abstract against the outline it was planned for
set master [[lindex $slices 0] getMaster]
set abstract_width [expr {[$master getWidth] / double($dbu)}]
set abstract_height [expr {[$master getHeight] / double($dbu)}]
if {[$master getName] ne $slice_master || abs($abstract_width - $slice_width) > 0.001 || abs($abstract_height - $slice_height) > 0.001} {
  error "slice abstract [$master getName] is $abstract_width x $abstract_height um, settings plan $slice_master at $slice_width x $slice_height"
}

# Place slice s in column s/2 and row s%2, every pin edge facing the spine
# The north row stands upright, the south row is mirrored about x.
set spine_bottom [expr {$edge_channel_y + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index / 2}]
  set x [expr {$edge_channel_x + $column * $column_pitch}]
  if {$index % 2 == 0} {
    set y $spine_top
    set orient R0
  } else {
    set y $edge_channel_y
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  if {$orient eq "MX"} {
    $inst setLocation [to_dbu $x] [expr {2 * [to_dbu $y] - [[$inst getBBox] yMin]}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-10s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Cut the spine's first row beside each slice
# Its outer rail is centred on the slice's edge, so half of it lay in the slice's obstruction on M1 and
# M2 (8 shorts with VSS at sign-off). The row is cut over the slice and its halo, as tapcell does in x.
set halo [to_dbu $macro_halo]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach inst $slices {
    set slice [$inst getBBox]
    if {[$box yMin] != [$slice yMax] && [$box yMax] != [$slice yMin]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$left < [$slice xMin] - $halo} {
        lappend kept [list $left [expr {min($right, [$slice xMin] - $halo)}]]
      }
      if {$right > [$slice xMax] + $halo} {
        lappend kept [list [expr {max($left, [$slice xMax] + $halo)}] $right]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set offset [expr {($left - [$box xMin]) % [$site getWidth]}]
    if {$offset} {
      set left [expr {$left + [$site getWidth] - $offset}]
    }
    set sites [expr {($right - $left) / [$site getWidth]}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_cut_[incr index] $site $left $y $orient HORIZONTAL $sites [$site getWidth]
  }
  puts "floorplan: row $name cut beside the slices into [llength $pieces] pieces"
}

# Keep global placement out of the rows beside the slices
# The spine holds all top logic. The blockages are soft, so that the legalizer can still reach the
# taps' rows and place a repair buffer there, and the north and south edge channels stay open for
# the buffers of the pins there, whose wires cross the slices to the spine.
foreach band [list [list $edge_channel_y $spine_bottom] [list $spine_top [expr {$die_height - $edge_channel_y}]]] {
  lassign $band bottom top
  set blockage [odb::dbBlockage_create $block [[$block getDieArea] xMin] [to_dbu $bottom] [[$block getDieArea] xMax] [to_dbu $top]]
  $blockage setSoft
}
puts [format "floorplan: spine from %.3f to %.3f um, %.3f um high" $spine_bottom $spine_top $spine_height]

# Block one band every pitch over the full height
set bus_layer [[ord::get_db_tech] findLayer $chip_bus_layer]
set bands 0
for {set left $chip_bus_offset} {$left < $die_width} {set left [expr {$left + $chip_bus_pitch}]} {
  set right [expr {min($left + $chip_bus_width, $die_width)}]
  odb::dbObstruction_create $block $bus_layer [to_dbu $left] 0 [to_dbu $right] [to_dbu $die_height]
  incr bands
}
puts "routing: $bands chip bus bands on $chip_bus_layer, $chip_bus_width um every $chip_bus_pitch um"
puts [format "routing: lane window from x %.3f to %.3f" [expr {$die_width - $lane_window_width}] $die_width]

source flow/moire_cqe/regions.tcl
