# Floorplan and scan targets of a placed level
#
# Run in openroad with LEVEL (cqe_slice, moire_cqe or moire_cqe_revb) and ODB set. Every miss is printed, and the
# script ends with an error if there is one, so that make fails.

set level $::env(LEVEL)
set odb $::env(ODB)
source flow/$level/settings.tcl
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets of the specification and the flow's settings
array set target {
  cqe_slice,utilization 0.53
  cqe_slice,top_layer M5
  cqe_slice,pin_layer M5
  cqe_slice,chains {0 1 2 3}
  moire_cqe,top_layer M7
  moire_cqe,pin_layer {M4 M7}
  moire_cqe,chains {32 33 34 35}
  moire_cqe,chip_bus {M7 4.0 12.0}
  moire_cqe,lane_window 96.0
  moire_cqe,lane_pins {cpl0_* cpl1_*}
  moire_cqe_revb,top_layer M7
  moire_cqe_revb,pin_layer {M4 M7}
  moire_cqe_revb,chains {32 33 34 35}
  moire_cqe_revb,chip_bus {M7 4.0 12.0}
  moire_cqe_revb,lane_pins {cpl0_* cpl1_*}
}
# Rev B moves the lane pins to the east edge, which the pin edges below check, and has no lane window
set utilization_tolerance 0.02
set channel_limit 12.0

# Check the flow's routing layers against the level's top layer
if {$max_routing_layer ne $target($level,top_layer)} {
  miss "max_routing_layer is $max_routing_layer, the level routes to $target($level,top_layer)"
} else {
  pass "routing layers end at $max_routing_layer"
}

# Measure utilization as cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    miss "[$inst getName] is not placed"
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
if {[info exists target($level,utilization)]} {
  set wanted $target($level,utilization)
  if {abs($utilization - $wanted) > $utilization_tolerance} {
    miss [format "utilization %.1f%%, the target is %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $wanted}] [expr {100 * $utilization_tolerance}]]
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
}

# Find the side of the die that a box touches
proc edge_of {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

# Check each signal pin's edge and layer
set die [$block getDieArea]
set pin_sides {}
if {$level eq "cqe_slice"} {
  set pin_sides {* south}
} else {
  set lane_side [expr {$level eq "moire_cqe_revb" ? "east" : "north"}]
  set pin_sides {
    snp_* south
    ctx_* south
    cpl* $lane_side
    db_* east
    ntf_* east
    cfg_* west
    core_clk west
    reg_clk west
    core_rst_n west
    reg_rst_n west
    scan_* west
  }
  set pin_sides [subst -nocommands -nobackslashes $pin_sides]
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $target($level,pin_layer)} {
        miss "pin $name is on $layer, not $target($level,pin_layer)"
      }
      if {$wanted ne "" && $wanted ni [edge_of $box $die]} {
        miss "pin $name is not on the $wanted edge"
      }
    }
  }
  if {$shapes == 0} {
    miss "pin $name has no shape"
  }
  incr pins_checked
}
pass "$pins_checked pins checked for edge and layer"

# Check the keep-out around each macro, its edge and its orientation
# No placement row may reach into the halo that the flow's settings give, so no cell can stand there.
# Beside a slice the halo runs along the rows only: a row that abuts the slice is cut over the slice
# and its halo, and the next row out may run on.
set halo [expr {round($macro_halo * $dbu) - 1}]
set halo_y [expr {$level in {moire_cqe moire_cqe_revb} ? 1 : $halo}]
foreach inst $macro_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    miss "$intruders placement rows reach into the keep-out of macro $name"
  }
  if {$level eq "cqe_slice"} {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
      miss "macro $name is at $orientation, not R0 or MY"
    }
    if {[$box yMax] < [$die yMax] - round(2.0 * $dbu)} {
      miss "macro $name is not on the far (north) edge"
    }
  }
}

# Check that every macro's pin edge faces another macro's pin edge across one channel
# The edge follows the master's pins, west or east at R0, and the other one at MY.
proc pins_east {inst} {
  set master [$inst getMaster]
  set edges {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    set box [$term getBBox]
    lappend edges [expr {[$box xMin] + [$box xMax] >= [$master getWidth]}]
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    miss "[$master getName] has signal pins on more than one edge"
  }
  return [expr {[lindex $edges 0] != ([$inst getOrient] eq "MY")}]
}
if {$level eq "cqe_slice"} {
  foreach inst $macro_insts {
    set box [$inst getBBox]
    set pins_east [pins_east $inst]
    set partner ""
    foreach other $macro_insts {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {$pins_east && ![pins_east $other] && [$other_box xMin] > [$box xMax]} {
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      } elseif {!$pins_east && [pins_east $other] && [$other_box xMax] < [$box xMin]} {
        set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
      } else {
        continue
      }
      if {$partner eq "" || $gap < $partner_gap} {
        set partner $other
        set partner_gap $gap
      }
    }
    set neighbour_gap ""
    foreach other $macro_insts {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {$pins_east && [$other_box xMin] >= [$box xMax]} {
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
        set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
      } else {
        continue
      }
      if {$neighbour_gap eq "" || $gap < $neighbour_gap} {
        set neighbour_gap $gap
      }
    }
    if {$partner eq "" || $partner_gap > $neighbour_gap + 0.001} {
      miss "macro [$inst getName] does not face another macro's pins across its pin channel"
    }
  }
  pass "[llength $macro_insts] macros checked for keep-out, edge and facing pairs"
}

# Check the plain channels between slices and along the die edges
if {$level in {moire_cqe moire_cqe_revb}} {
  set boxes {}
  foreach inst $macro_insts {
    lappend boxes [$inst getBBox]
  }
  foreach box $boxes {
    set west [um [expr {[$box xMin] - [$die xMin]}]]
    set east_gap [um [expr {[$die xMax] - [$box xMax]}]]
    set nearest_west $west
    set nearest_east $east_gap
    foreach other $boxes {
      if {$other eq $box} continue
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      if {[$other xMax] <= [$box xMin]} {
        set nearest_west [expr {min($nearest_west, [um [expr {[$box xMin] - [$other xMax]}]])}]
      }
      if {[$other xMin] >= [$box xMax]} {
        set nearest_east [expr {min($nearest_east, [um [expr {[$other xMin] - [$box xMax]}]])}]
      }
    }
    foreach gap [list $nearest_west $nearest_east] {
      if {$gap > $channel_limit + 0.001} {
        miss [format "a channel beside a slice is %.2f um wide, over %.0f um" $gap $channel_limit]
      }
    }
  }
  pass "channels beside [llength $boxes] slices checked"
}

# Check the chip bus bands, band k from x = 12k to 12k + 4 um over the full height
# The top may put no pin, strap, via or wire of its own on a band, and the rev A lane pins stand
# between the bands in the lane window.
if {$level in {moire_cqe moire_cqe_revb}} {
  lassign $target($level,chip_bus) bus_layer_name band_width band_pitch
  set bus_layer [[ord::get_db_tech] findLayer $bus_layer_name]
  set bands {}
  for {set left 0.0} {round($left * $dbu) < [$die xMax]} {set left [expr {$left + $band_pitch}]} {
    lappend bands [list [expr {round($left * $dbu)}] [expr {min(round(($left + $band_width) * $dbu), [$die xMax])}]]
  }

  # Find the band under a shape on the bus layer
  proc band_under {left right} {
    foreach band $::bands {
      if {$right > [lindex $band 0] && $left < [lindex $band 1]} {
        return [format "%.3f to %.3f um" [um [lindex $band 0]] [um [lindex $band 1]]]
      }
    }
    return ""
  }

  # Measure how far up each band is blocked from the south edge
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $bus_layer && [$obstruction getInstance] eq "NULL"} {
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open_bands 0
  foreach band $bands {
    lassign $band left right
    set spans {}
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $reach} break
      set reach [expr {max($reach, $top)}]
    }
    if {$reach < [$die yMax]} {
      miss [format "chip bus band at x %.3f to %.3f um is blocked on %s from the south edge only up to y %.3f um" \
        [um $left] [um $right] $bus_layer_name [um $reach]]
      incr open_bands
    }
  }
  if {$open_bands == 0} {
    pass "[llength $bands] chip bus bands blocked on $bus_layer_name over the full height"
  }

  # Check every pin on the bus layer, and the lane pins against the window
  set window_left [expr {[info exists target($level,lane_window)] ? [$die xMax] - round($target($level,lane_window) * $dbu) : [$die xMin]}]
  set lane_pins 0
  set lane_span {}
  set pins_on_bands 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set lane 0
    foreach pattern $target($level,lane_pins) {
      if {[string match $pattern $name]} {
        set lane 1
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {$lane} {
          incr lane_pins
          lappend lane_span [$box xMin] [$box xMax]
          if {[$box xMin] < $window_left} {
            miss [format "lane pin %s at x %.3f um is outside the lane window from x %.3f um" $name [um [$box xMin]] [um $window_left]]
          }
        }
        if {[$box getTechLayer] ne $bus_layer} continue
        set band [band_under [$box xMin] [$box xMax]]
        if {$band ne ""} {
          miss [format "pin %s at x %.3f um lies on the chip bus band at %s" $name [um [$box xMin]] $band]
          incr pins_on_bands
        }
      }
    }
  }
  if {$lane_pins == 0} {
    miss "no lane pin matches $target($level,lane_pins)"
  } else {
    set lane_span [lsort -integer $lane_span]
    if {[info exists target($level,lane_window)]} {
      pass [format "%d lane pin shapes from x %.3f to %.3f um, the lane window from x %.3f um" $lane_pins \
        [um [lindex $lane_span 0]] [um [lindex $lane_span end]] [um $window_left]]
    } else {
      pass [format "%d lane pin shapes, on the %s edge by the pin edge check" $lane_pins $lane_side]
    }
  }
  if {$pins_on_bands == 0} {
    pass "no pin on a chip bus band"
  }

  # Give the shapes of a via on one layer as {xMin xMax} pairs
  proc via_spans {via origin layer} {
    lassign $origin x y
    set spans {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
      }
    }
    return $spans
  }

  # Check the supply straps and their vias on the bus layer
  set shapes 0
  set shapes_on_bands 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set spans [via_spans $via [$box getViaXY] $bus_layer]
        } elseif {[$box getTechLayer] eq $bus_layer} {
          set spans [list [list [$box xMin] [$box xMax]]]
        } else {
          continue
        }
        foreach span $spans {
          incr shapes
          set band [band_under {*}$span]
          if {$band ne ""} {
            miss [format "supply shape of %s at x %.3f to %.3f um lies on the chip bus band at %s" \
              [$net getName] [um [lindex $span 0]] [um [lindex $span 1]] $band]
            incr shapes_on_bands
          }
        }
      }
    }
  }

  # Check the signal wires, where the database is routed
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set spans [via_spans $via [$shape getViaXY] $bus_layer]
        } elseif {[$shape getTechLayer] eq $bus_layer} {
          set spans [list [list [$shape xMin] [$shape xMax]]]
        } else {
          continue
        }
        foreach span $spans {
          incr shapes
          set band [band_under {*}$span]
          if {$band ne ""} {
            miss [format "wire of %s at x %.3f to %.3f um lies on the chip bus band at %s" \
              [$net getName] [um [lindex $span 0]] [um [lindex $span 1]] $band]
            incr shapes_on_bands
          }
        }
      }
    }
  }
  if {$shapes_on_bands == 0} {
    pass "$shapes wire and via shapes on $bus_layer_name, none on a chip bus band"
  }
}

# Find the next scan flop or the output port behind a net, through repair buffers
# Repair can split a flop's output net with buffers, so every buffer branch is searched. A top chain
# can end on a flop 600 um from its port, behind 13 repeaters in the placed top.
proc next_hop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm]
    }
  }
  if {$depth >= 32} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set hop [next_hop [$output getNet] [expr {$depth + 1}]]
        if {$hop ne {}} {
          return $hop
        }
      }
    }
  }
  return {}
}

# Follow each scan chain from its input port to its output port
set chained 0
foreach index $target($level,chains) {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    miss "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$start getNet]
  set length 0
  set ended ""
  while {1} {
    set hop [next_hop $net]
    if {$hop eq {}} break
    lassign $hop kind thing
    if {$kind eq "port"} {
      set ended [$thing getName]
      break
    }
    incr length
    set net [[$thing findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} break
  }
  if {$ended ne "scan_out\[$index\]"} {
    miss "scan chain $index from scan_in\[$index\] does not reach scan_out\[$index\] (stopped after $length flops)"
  } else {
    pass "scan chain $index: $length flops"
  }
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    miss "[$inst getName] is a plain flop outside the scan chains"
  }
}
if {$level eq "cqe_slice" && $chained != $flops} {
  miss "the chains hold $chained of the $flops scan flops"
}

puts "check_floorplan: $level, $misses misses"
if {$misses > 0} {
  error "floorplan or scan targets missed"
}
