# Slice global-route capacity where the read selects crowd

source flow/cqe_slice/selects.tcl

# Give up more of M2 over each 4.32 um bin that the read selects fill to 15% or more of its area
# Every detailed route of the slice has left its violations among these selects, whose input nets take
# two thirds of the M2 edges there to capacity at global route without overflow (runs/slice_route.rst,
# read-select hotspot). With less M2 in those bins, the global router sends part of that wiring over M3
# and M4, where the detailed router still has room, and leaves M2 free for the cells' pin access.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(4.32 * $dbu)}]
set select_area [dict create]
foreach inst [read_select_cells] {
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr select_area $key [expr {[$box getDX] * [$box getDY]}]
}
set crowded_bins 0
dict for {key area} $select_area {
  if {$area < 0.15 * $bin * $bin} {
    continue
  }
  lassign $key column row
  set region [list [expr {$column * 4.32}] [expr {$row * 4.32}] [expr {($column + 1) * 4.32}] [expr {($row + 1) * 4.32}]]
  set_global_routing_region_adjustment $region -layer M2 -adjustment $select_m2_adjustment
  incr crowded_bins
}
puts "Route regions: M2 adjustment $select_m2_adjustment on $crowded_bins bins crowded by read selects"
