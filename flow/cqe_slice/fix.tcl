# Slice settings of the fix stage (flow/fix_repair.tcl, flow/fix_route.tcl)

# Repair keeps the stage's defaults: the slice of record's ECO route met every timing, slew and load
# limit on its extracted wires, so its fix stage makes no repairs and only routes again.

# Via stacks of the power grid taken out where the ECO stage's route left violations beside them
# Every M5 strap reaches the M2 rails under it through a stack of VIA23, VIA34 and VIA45 with M3 and M4
# landings, on every rail that it crosses (flow/cqe_slice/pdn.tcl). On the slice of record the ECO
# stage's route left 16 violations in two columns, at x = 65.35 to 65.65 um and 69.77 to 69.97 um,
# y = 21 to 28 um, each beside or against the stacks of one M5 strap pair over the queue state's read
# selects: shorts and spacing to VDD and VSS on M3 and M4, and M2 shorts and end-of-line keep-outs
# between signals whose pins sit between the stacks. Four rounds of routing again among the kept wires
# took them to 5 and no fewer (runs/slice_route.rst), and a trial that moved the cells off the strap
# pairs left 12. Here the stacks of such a strap pair are taken out over the rows of its violations and
# a margin, and the router repairs what is left among the kept wires. A trial that also routed the nets
# of every cell within a micron of those stacks again from the start (381 nets) still had 84
# violations in its 11th iteration and was stopped. The rails stay tied to the straps on either side,
# 4.32 um away; sign-off's grid and drop checks judge the result.
set fix_grid_strap_reach 0.3
set fix_grid_row_margin 1.08

# The strap pairs of the slice's M5 grid that the ECO stage's violations touch, each with the rows to clear:
# a list of {x_min x_max y_min y_max} in um, the x span covering both straps of the pair
proc fix_grid_hotspots {drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend straps [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set spans [dict create]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    foreach strap $straps {
      lassign $strap name sx0 sx1
      if {$cx < $sx0 - $::fix_grid_strap_reach || $cx > $sx1 + $::fix_grid_strap_reach} continue
      # The pair: this strap and any strap of the other net within the reach of it
      set px0 $sx0
      set px1 $sx1
      foreach other $straps {
        lassign $other oname ox0 ox1
        if {$oname eq $name || $ox0 > $sx1 + $::fix_grid_strap_reach || $ox1 < $sx0 - $::fix_grid_strap_reach} continue
        set px0 [expr {min($px0, $ox0)}]
        set px1 [expr {max($px1, $ox1)}]
      }
      set key [format "%.3f %.3f" $px0 $px1]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] ymin ymax
        dict set spans $key [list [expr {min($ymin, $cy)}] [expr {max($ymax, $cy)}]]
      } else {
        dict set spans $key [list $cy $cy]
      }
    }
  }
  set hotspots {}
  dict for {key span} $spans {
    lassign $key px0 px1
    lassign $span ymin ymax
    lappend hotspots [list $px0 $px1 [expr {$ymin - $::fix_grid_row_margin}] [expr {$ymax + $::fix_grid_row_margin}]]
  }
  return $hotspots
}

# Take out the via stacks in the hotspots; no net is routed again from the start
proc fix_route_level_edits {drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hotspots [fix_grid_hotspots $drc_report]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {![regexp {^VIA(23|34|45)_} [$via getName]]} continue
        } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
          continue
        }
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach spot $hotspots {
          lassign $spot hx0 hx1 hy0 hy1
          if {$x0 >= $hx0 - 0.05 && $x1 <= $hx1 + 0.05 && $cy >= $hy0 && $cy <= $hy1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  foreach spot $hotspots {
    puts [format "Fix grid: hotspot x = %.3f to %.3f um, y = %.3f to %.3f um" {*}$spot]
  }
  puts "Fix grid: $removed via and landing shapes of the grid taken out in [llength $hotspots] hotspots"
  if {[llength $hotspots] > 0 && $removed == 0} {
    error "the fix stage found grid hotspots but no via stack in them to take out"
  }
  return {}
}

# The fix stage's route runs on 7 threads, so that it can run beside the top's on the 15 cores
set fix_route_threads 7
