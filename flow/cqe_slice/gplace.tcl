# Slice global placement steps

source flow/cqe_slice/selects.tcl

# Cap the density where the read selects crowd, and place again from there
# The global placer ignores padding on single cells, so a partial blockage on each 4.32 um bin where
# the selects fill 15% or more lowers its target there to 60%. The high starting density penalty keeps
# the second placement local. Without it the placer gathered the cells afresh and the selects met in a
# new place. Each round caps the bins that the one before crowded, and the blockages are removed at the
# end, since only the global placer is meant to see them.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(4.32 * $dbu)}]
set capped [dict create]
set blockages {}
for {set round 1} {$round <= 3} {incr round} {

  # Measure the selects' share of each bin
  set selects [read_select_cells]
  set select_area [dict create]
  foreach inst $selects {
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict incr select_area $key [expr {[$box getDX] * [$box getDY]}]
  }

  # Cap the crowded bins not capped yet
  set new_bins 0
  dict for {key area} $select_area {
    if {$area < 0.15 * $bin * $bin || [dict exists $capped $key]} {
      continue
    }
    lassign $key column row
    set blockage [odb::dbBlockage_create $block [expr {$column * $bin}] [expr {$row * $bin}] \
      [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
    $blockage setMaxDensity 60
    lappend blockages $blockage
    dict set capped $key 1
    incr new_bins
  }
  puts "Round $round: capped $new_bins more bins where the [llength $selects] read select cells crowd"
  if {!$new_bins} {
    break
  }

  # Place again
  global_placement -skip_initial_place -init_density_penalty 5 -timing_driven -density $place_density
}

# Remove the blockages
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
