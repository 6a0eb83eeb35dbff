# Top level pin plan

set tech [ord::get_db_tech]
set die [$block getDieArea]

# List M7 tracks clear of the chip bus bands and the supply straps
proc free_vertical_tracks {left right} {
  global block tech chip_bus_offset chip_bus_width chip_bus_pitch m7_pair_offset m7_pair_width vertical_pin_layer vertical_pin_step
  set clearance 0.1
  set keepouts {}
  for {set start 0.0} {$start < $right} {set start [expr {$start + $chip_bus_pitch}]} {
    lappend keepouts [list [expr {$start + $chip_bus_offset}] [expr {$start + $chip_bus_offset + $chip_bus_width}]]
    lappend keepouts [list [expr {$start + $m7_pair_offset}] [expr {$start + $m7_pair_offset + $m7_pair_width}]]
  }
  set grid [$block findTrackGrid [$tech findLayer $vertical_pin_layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set tracks {}
  set last -1e9
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {($origin + $index * $step) / double($::dbu)}]
    if {$x < $left || $x > $right || $x - $last < $vertical_pin_step * $step / double($::dbu) - 1e-6} continue
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout from to
      if {$x > $from - $clearance && $x < $to + $clearance} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks $x
      set last $x
    }
  }
  return $tracks
}

# Take the free positions nearest a centre, west to east
proc nearest_positions {positions centre count} {
  if {[llength $positions] < $count} {
    error "pins: $count pins need more than the [llength $positions] free positions"
  }
  set ranked [lsort -real -index 0 [lmap position $positions {list [expr {abs($position - $centre)}] $position}]]
  return [lsort -real [lmap pair [lrange $ranked 0 [expr {$count - 1}]] {lindex $pair 1}]]
}

# Collect ports by prefix in bit order
proc ports_by_prefix {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place a row of pins on one edge
proc place_edge {names positions edge} {
  global vertical_pin_layer horizontal_pin_layer pin_length die_width die_height tech
  foreach name $names position $positions {
    switch $edge {
      south { set layer $vertical_pin_layer; set location [list $position [expr {$pin_length / 2}]] }
      north { set layer $vertical_pin_layer; set location [list $position [expr {$die_height - $pin_length / 2}]] }
      west { set layer $horizontal_pin_layer; set location [list [expr {$pin_length / 2}] $position] }
      east { set layer $horizontal_pin_layer; set location [list [expr {$die_width - $pin_length / 2}] $position] }
    }
    set width [expr {[[$tech findLayer $layer] getWidth] / double($::dbu)}]
    if {$edge in {south north}} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts [format "pins: %3d on the %s edge from %.3f to %.3f" [llength $names] $edge [lindex $positions 0] [lindex $positions end]]
}

# List M4 tracks inside the spine, a pin step apart
proc spine_tracks {} {
  global block tech horizontal_pin_layer horizontal_pin_step spine_bottom spine_top
  set grid [$block findTrackGrid [$tech findLayer $horizontal_pin_layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set tracks {}
  for {set index 0} {$index < $count} {incr index $horizontal_pin_step} {
    set y [expr {($origin + $index * $step) / double($::dbu)}]
    if {$y > $spine_bottom + 0.5 && $y < $spine_top - 0.5} {
      lappend tracks $y
    }
  }
  return $tracks
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# Snoop and context write on the south edge, centred under the ingress
set names [ports_by_prefix {ctx_* snp_*}]
set positions [nearest_positions [free_vertical_tracks 0 $die_width] [expr {$die_width / 2}] [llength $names]]
place_edge $names $positions south

# Rev A lanes on the north edge inside the lane window
set window_left [expr {$die_width - $lane_window_width}]
set names [ports_by_prefix {cpl0_* cpl1_*}]
set tracks [free_vertical_tracks $window_left $die_width]
puts "pins: [llength $tracks] free M7 positions in the lane window for [llength $names] lane pins"
set positions [nearest_positions $tracks [expr {($window_left + $die_width) / 2}] [llength $names]]
place_edge $names $positions north

# Doorbells and notifications on the east edge beside the spine
set names [ports_by_prefix {db_* ntf_*}]
set positions [nearest_positions [spine_tracks] $spine_centre [llength $names]]
place_edge $names $positions east

# Register port, clocks, resets and scan on the west edge beside the spine
# core_clk takes the middle position, where the spine's clock trunk starts.
set south_names [ports_by_prefix {scan_in* scan_out* scan_en core_rst_n}]
set north_names [ports_by_prefix {reg_clk reg_rst_n cfg_*}]
set names [concat $south_names core_clk $north_names]
set tracks [spine_tracks]
set middle [lsearch -real -sorted -bisect $tracks $spine_centre]
set first [expr {$middle - [llength $south_names]}]
if {$first < 0 || $first + [llength $names] > [llength $tracks]} {
  error "pins: [llength $names] west pins do not fit beside the spine"
}
place_edge $names [lrange $tracks $first [expr {$first + [llength $names] - 1}]] west
