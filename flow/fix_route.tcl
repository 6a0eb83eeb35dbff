# Fix stage, second session: the first session's edits on the ECO stage's database, and a route
# that keeps every wire that they do not touch
#
# The detailed router keeps a net's wires when the database gives it some: on the slice of record it
# read the ECO stage's 16 violations back unchanged in its first three iterations, which rip up
# nothing in that case, and then worked only on the tiles with violations (16 to 7 in 16 iterations).
# Its 18th iteration (17, numbered from 0) rips up every net in every tile, so a round stops before it.
# A second call of the router in the same session started from 14 violations where the first had left
# 7, so each further round is a session of its own (FIX_ROUND 2 and up), which starts from the last
# round's database and replaces it only if it leaves fewer violations. Each round appends its count to
# 6_4_fix.rounds.txt, and the Makefile stops the rounds when one leaves none or no fewer.

set ::clock_tree_built 1
source flow/open.tcl
source flow/$level/route.tcl
# The level's fix settings, or a trial's in FIX_SETTINGS
if {[info exists ::env(FIX_SETTINGS)]} {
  source $::env(FIX_SETTINGS)
} elseif {[file exists flow/$level/fix.tcl]} {
  source flow/$level/fix.tcl
}
if {![info exists fix_route_every_net]} {
  set fix_route_every_net 0
}
if {![info exists fix_route_threads]} {
  set fix_route_threads $route_threads
}
set_thread_count $fix_route_threads
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
load_checkpoint [expr {$round == 1 ? "$out/6_3_eco.odb" : "$out/6_4_fix.odb"}]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/route_regions.tcl]} {
  source flow/$level/route_regions.tcl
}
set fix_route_end_iteration 16

# The edits, each noting the nets whose wires it makes stale
set touched [dict create]
proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the fix stage's edits name cell $name, which the ECO stage's database does not have"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the fix stage's edits name net $name, which is not in the database"
  }
  return $net
}
proc fix_net {name type} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
}
set edited_cells {}
proc fix_cell {name master x y orient} {
  lappend ::edited_cells $name
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "the fix stage's edits name master $master, which is not loaded"
  }
  set inst [odb::dbInst_create $::block $found $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# A new master with the old one's outline, pin shapes and obstructions, such as another threshold flavour of the
# same cell, leaves every wire valid: its nets keep their wires, and the cell is not counted as edited,
# so its neighbours keep theirs too.
set same_shapes [dict create]
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  # Obstructions on the routing and cut layers only: the flavours differ in their implant layers
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  return $shapes
}
proc fix_master {name master} {
  set inst [find_cell $name]
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "the fix stage's edits name master $master, which is not loaded"
  }
  set key "[$old getName] $master"
  if {![dict exists $::same_shapes $key]} {
    dict set ::same_shapes $key [expr {[pin_shapes $old] eq [pin_shapes $new]}]
  }
  if {![dict get $::same_shapes $key]} {
    lappend ::edited_cells $name
    touch_cell $inst
  } else {
    incr ::same_shape_swaps
  }
  $inst swapMaster $new
}
set same_shape_swaps 0
proc fix_place {name x y orient} {
  lappend ::edited_cells $name
  set inst [find_cell $name]
  touch_cell $inst
  $inst setOrient $orient
  $inst setLocation $x $y
}
proc fix_remove_cell {name} {
  set inst [find_cell $name]
  touch_cell $inst
  odb::dbInst_destroy $inst
}
proc fix_connect {name pin net_name} {
  set iterm [[find_cell $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [find_net $net_name]
    dict set ::touched $net_name 1
  }
}
proc fix_connect_port {name net_name} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $bterm disconnect
  }
  if {$net_name ne ""} {
    $bterm connect [find_net $net_name]
    dict set ::touched $net_name 1
  }
}
proc fix_remove_net {name} {
  dict unset ::touched $name
  odb::dbNet_destroy [find_net $name]
}

# The nets of the cells beside each new, moved or resized cell are routed again too
# The top's first fix route stopped 50 minutes in, in its third iteration, on a pin without access point
# (DRT-1231): the SI pin of u_notify.g_vector[26].timer[1], whose cell and net no edit had touched,
# about 6 um from the nearest new cell. The sign-off command's closing notes report the same stop after
# an ECO, on nets that were not touched, and its cure, routing those nets again from the start, which
# the route below does when it happens. As a precaution whose effect has not been measured, the nets
# of every cell within the reach below of an edited cell's box, one row above or below or beside it,
# are routed again from the start as well.
set neighbour_reach 0.3
proc touch_neighbours {} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {round($::neighbour_reach * $dbu)}]
  set bin [expr {10 * $dbu}]
  set boxes [dict create]
  foreach name [lsort -unique $::edited_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
        dict lappend boxes "$bx $by" $grown
      }
    }
  }
  set neighbours 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    if {![dict exists $boxes $key]} continue
    foreach grown [dict get $boxes $key] {
      lassign $grown x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        touch_cell $inst
        incr neighbours
        break
      }
    }
  }
  puts "Fix: $neighbours cells beside [llength [lsort -unique $::edited_cells]] edited cells"
}

remove_fillers
set edits_file $out/6_4_fix.edits.tcl
if {![file exists $edits_file]} {
  error "$edits_file is missing: run flow/fix_repair.tcl first"
}
set channel [open $edits_file]
set edits [llength [regexp -all -inline -line {^fix_} [read $channel]]]
close $channel
if {$round > 1} {
  set edits 0
}
# A level may change the grid or name nets to route again ahead of the first round (fix_route_level_edits
# in its settings), given the ECO stage's violations; such a change counts as an edit.
set level_nets {}
if {$round == 1 && [llength [info procs fix_route_level_edits]]} {
  set level_nets [fix_route_level_edits $out/6_3_eco.drc.rpt]
  incr edits [llength $level_nets]
}
# Without edits, a route that the ECO stage left without violations is kept as it is, and copied from
# the ECO stage's database, since this session has only removed its fillers
if {$round == 1 && $edits == 0} {
  set eco_violations [llength [regexp -all -inline {violation type:} [read [open $out/6_3_eco.drc.rpt]]]]
  if {$eco_violations == 0} {
    file copy -force $out/6_3_eco.odb $out/6_4_fix.odb
    file copy -force $out/6_3_eco.drc.rpt $out/6_4_fix.drc.rpt
    file copy -force $out/6_3_eco.after.spef $out/6_4_fix.spef
    set channel [open $out/6_4_fix.rounds.txt w]
    puts $channel "round 1 violations 0 kept yes"
    close $channel
    puts "Fix: no edits and no violations in the ECO stage's route, which is kept as it is"
    exit
  }
}
foreach name $level_nets {
  dict set touched $name 1
}
if {$edits > [llength $level_nets]} {
  global_route -start_incremental
  source $edits_file
  global_route -end_incremental -allow_congestion
  touch_neighbours
  puts "Fix: $same_shape_swaps cells changed to a master of the same shapes, their wires kept"
  # A level may route every net again on the global routes, as the ECO stage does (fix_route_every_net)
  if {$fix_route_every_net} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  check_placement
}
if {[llength $level_nets] > 0} {
  foreach name $level_nets {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# A level may have the signal nets that the last kept round's violations name routed again from the
# start in the next round (fix_route_violating_nets_again), where the router alone, working among the
# kept wires, had left the same violations in a second round
if {![info exists fix_route_violating_nets_again]} {
  set fix_route_violating_nets_again 0
}
if {$round > 1 && $fix_route_violating_nets_again} {
  set channel [open $out/6_4_fix.drc.rpt]
  set report [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the last round's violations name net $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Fix: $edits edits made, [dict size $touched] nets to route again among the kept wires"

# Route the touched nets and repair the violations among the kept wires
set rounds_file $out/6_4_fix.rounds.txt
set last -1
if {$round > 1} {
  set channel [open $rounds_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^round [0-9]+ violations ([0-9]+) kept yes} $line -> count]} {
      set last $count
    }
  }
  close $channel
  if {$last < 0} {
    error "$rounds_file holds no kept round to start round $round from"
  }
} else {
  file delete $rounds_file
}
# A pin without access point (DRT-1231) stops the router before it changes the database: its net is then
# routed again from the start as well, and the router is called again, up to five times.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/6_4_fix.round$round.drc.rpt -droute_end_iter $fix_route_end_iteration \
    -or_seed 1 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name] || [incr attempts] > 5} {
    error $message
  }
  set separator [string last / $pin_name]
  set iterm [[find_cell [string range $pin_name 0 [expr {$separator - 1}]]] findITerm [string range $pin_name [expr {$separator + 1}] end]]
  set net [$iterm getNet]
  puts "Fix route: $pin_name has no access point, its net [$net getName] is routed again from the start"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [detailed_route_num_drvs]
set kept [expr {$round == 1 || $violations < $last}]
set channel [open $rounds_file a]
puts $channel "round $round violations $violations kept [expr {$kept ? "yes" : "no"}]"
close $channel
puts "Fix route round $round: $violations violations, [expr {$kept ? "kept" : "not kept"}]"
if {!$kept} {
  exit
}
file copy -force $out/6_4_fix.round$round.drc.rpt $out/6_4_fix.drc.rpt

# Fill the rows again
filler_placement $fill_cells
check_placement
global_connect
if {![design_is_routed]} {
  error "nets are left unrouted after the fix stage"
}
check_antennas -report_file $out/6_4_fix.antenna.rpt
write_db $out/6_4_fix.odb

# Report on the wires extracted again
set_case_analysis 0 [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_4_fix.spef
foreach corner $corner_names {
  read_spef -corner $corner $out/6_4_fix.spef
}
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  puts [format "Fix after at %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts [format "Fix after: %d slew and %d load violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
foreach corner $corner_names {
  puts "Fix after, worst setup and hold endpoints at $corner:"
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
puts "Fix detailed route violations: $violations, see $out/6_4_fix.drc.rpt"
