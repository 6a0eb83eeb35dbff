# Fix stage, first session: repairs on the extracted wires of the ECO stage's route
#
# The ECO stage routes every net again, so what its repairs were judged on is not what it leaves. This
# stage repairs what is still over a limit on the wires that the ECO stage left, and writes the edits
# as a list (6_4_fix.edits.tcl). The second session (flow/fix_route.tcl) makes them on the ECO stage's
# database as it was written and routes only the nets that they touch, among the kept wires. This
# session's database is not written: extraction drops the router's minimum-area patches from the wires
# in the session that runs it.

set ::clock_tree_built 1
source flow/open.tcl
source flow/$level/route.tcl
set_thread_count $route_threads
load_checkpoint $out/6_3_eco.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/route_regions.tcl]} {
  source flow/$level/route_regions.tcl
}
if {[file exists flow/$level/padding.tcl]} {
  source flow/$level/padding.tcl
}

# Margins of this stage, from flow/LEVEL/fix.tcl or else the defaults below
# A trial names another settings file in FIX_SETTINGS.
if {[info exists ::env(FIX_SETTINGS)]} {
  source $::env(FIX_SETTINGS)
} elseif {[file exists flow/$level/fix.tcl]} {
  source flow/$level/fix.tcl
}
# Slew and load are repaired to the library's limits, setup to a small margin and hold to the level's.
if {![info exists fix_repair_design_options]} {
  set fix_repair_design_options {}
}
if {![info exists fix_setup_margin]} {
  set fix_setup_margin 5
}
if {![info exists fix_edits]} {
  set fix_edits 1
}
if {![info exists fix_measured_wire_capacitance]} {
  set fix_measured_wire_capacitance 0
}
if {![info exists fix_hold_margin]} {
  set fix_hold_margin $hold_margin
}
if {![info exists fix_repair_design_violators_only]} {
  set fix_repair_design_violators_only 0
}
if {![info exists hold_repair_allow_setup_violations]} {
  set hold_repair_allow_setup_violations 0
}

# Read the ECO stage's extracted wires; the nets that repair changes are estimated from placement
# Estimates from global routes stopped the top's slew repair on the ECO stage's database (RSZ-0074: a
# net's stored global route reached 7 of its 8 pins). The incremental global route is still opened, since
# without it repair crashed in the router's callback on a routed slice (flow/eco.tcl).
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corner_names {
  read_spef -corner $corner $out/6_3_eco.after.spef
}
set_case_analysis 0 [get_ports scan_en]

# The wire capacitance that the ECO stage's route shows, against the estimates of new and changed nets
# On the top of record, the extracted nets of two or three pins and 50 um or more between their pins
# had 0.208 fF for each um of that span (median) and 0.256 at the 90th percentile, against the
# platform's 0.173 fF/um. Repair judges a change on estimated wires: at the library's slew limit,
# repair_design found 54 nets over it on the extracted wires, counted them repaired on its estimates
# with 5 buffers, and 76 pins were still over. A level may estimate with the 90th percentile
# (fix_measured_wire_capacitance), where it is higher than the platform's value; the resistance stays
# the platform's, which is above what was extracted. On the top, that left setup at -104.5 ps on the
# repaired estimates against -40.8 ps with a slew margin of 30% instead, so the figure is only reported
# by default.
proc spef_wire_capacitance {file} {
  set names [dict create]
  set caps [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match {\**} $line] && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[string match {\*D_NET *} $line]} {
      lassign $line keyword index total
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      dict set caps [string map {\\ {}} $name] $total
    }
  }
  close $channel
  set ratios {}
  set dbu [$::block getDbUnitsPerMicron]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > 3} continue
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set name [string map {\\ {}} [$net getName]]
    if {$span < 50 || ![dict exists $caps $name]} continue
    lappend ratios [expr {[dict get $caps $name] * 1e3 / $span}]
  }
  if {[llength $ratios] < 20} {
    error "$file gives only [llength $ratios] nets of two or three pins over 50 um to measure the wire capacitance on"
  }
  set ratios [lsort -real $ratios]
  return [list [llength $ratios] [lindex $ratios [expr {[llength $ratios] / 2}]] [lindex $ratios [expr {int(0.9 * [llength $ratios])}]]]
}
lassign [spef_wire_capacitance $out/6_3_eco.after.spef] measured median p90
set platform_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
puts [format "Fix: extracted wire capacitance over %d nets %.3f fF/um (median), %.3f (90th percentile), estimates %.3f" \
  $measured $median $p90 $platform_capacitance]
if {$fix_measured_wire_capacitance && $p90 > $platform_capacitance} {
  set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-9}] -capacitance $p90
}

proc timing_line {label} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "Fix %s at %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts [format "Fix %s: %d slew and %d load violations" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Every cell's master, place and pins, every port's net and every net's type
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  set ports [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    dict set nets [$net getName] [$net getSigType]
  }
  return [list $cells $ports $nets]
}

# Write the difference of two snapshots as edits in the order in which they can be made
proc write_edits {before after file} {
  lassign $before cells_before ports_before nets_before
  lassign $after cells_after ports_after nets_after
  set channel [open $file w]
  puts $channel "# Edits of the fix stage on $::level, written by flow/fix_repair.tcl"
  set count 0
  dict for {name type} $nets_after {
    if {![dict exists $nets_before $name]} {
      puts $channel [list fix_net $name $type]
      incr count
    }
  }
  dict for {name row} $cells_after {
    lassign $row master x y orient pins
    if {![dict exists $cells_before $name]} {
      puts $channel [list fix_cell $name $master $x $y $orient]
      incr count
      continue
    }
    lassign [dict get $cells_before $name] old_master old_x old_y old_orient
    if {$master ne $old_master} {
      puts $channel [list fix_master $name $master]
      incr count
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
      puts $channel [list fix_place $name $x $y $orient]
      incr count
    }
  }
  dict for {name row} $cells_before {
    if {![dict exists $cells_after $name]} {
      puts $channel [list fix_remove_cell $name]
      incr count
    }
  }
  dict for {name row} $cells_after {
    set pins [lindex $row 4]
    set old_pins {}
    if {[dict exists $cells_before $name]} {
      set old_pins [lindex [dict get $cells_before $name] 4]
    }
    foreach {pin net} $pins {
      set old_net ""
      if {[dict exists $old_pins $pin]} {
        set old_net [dict get $old_pins $pin]
      }
      if {$net ne $old_net} {
        puts $channel [list fix_connect $name $pin $net]
        incr count
      }
    }
  }
  dict for {name net} $ports_after {
    if {$net ne [dict get $ports_before $name]} {
      puts $channel [list fix_connect_port $name $net]
      incr count
    }
  }
  dict for {name type} $nets_before {
    if {![dict exists $nets_after $name]} {
      puts $channel [list fix_remove_net $name]
      incr count
    }
  }
  close $channel
  return $count
}

# The nets with a pin over its slew or load limit, as a dictionary of their names
# Reads the violators' report, one pin a line; a line that names no pin of the design is an error.
proc violating_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[string first (VIOLATED) $line] < 0} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      error "the violators' report has a line that was not read: $line"
    }
    set separator [string last / $pin]
    if {$separator < 0} {
      set bterm [$::block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "the violators' report names $pin, which is no pin or port of the design"
      }
      set net [$bterm getNet]
    } else {
      # The database keeps a name's brackets escaped where the report does not
      set name [string range $pin 0 [expr {$separator - 1}]]
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "the violators' report names $pin, which is no pin or port of the design"
      }
      set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

timing_line before
set edits_file $out/6_4_fix.edits.tcl

# Nothing to repair: no edits
# The fanout count is not read here: sta::max_fanout_violation_count crashed this session (signal 11 in
# CheckFanouts::check) when called ahead of any other check; fanout is left to sign-off's check.
set clean [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
unset_case_analysis [get_ports scan_en]
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set clean 0
  }
}
# A level may make edits of its own ahead of repair (fix_level_edits in its settings), or none at all
# (fix_edits 0), in which case the stage only reports
set level_edits [llength [info procs fix_level_edits]]
if {!$fix_edits} {
  set channel [open $edits_file w]
  puts $channel "# Edits of the fix stage on $level, written by flow/fix_repair.tcl: none, since the level's settings make none"
  close $channel
  puts "Fix: the level's settings make no edits"
  exit
}
if {$clean && !$level_edits} {
  set channel [open $edits_file w]
  puts $channel "# Edits of the fix stage on $level, written by flow/fix_repair.tcl: none, since the ECO stage's wires meet every limit"
  close $channel
  puts "Fix: the ECO stage's route meets every limit on its extracted wires, no edits"
  exit
}

# Repair with the scan enable free, so that the shift paths keep their hold repair
set before [snapshot]
if {$level_edits} {
  fix_level_edits
  # Estimate again and read the extracted wires back: repair stopped on the edits made outside it
  # (EST-0104, inconsistent parasitics state).
  estimate_parasitics -placement
  foreach corner $corner_names {
    read_spef -corner $corner $out/6_3_eco.after.spef
  }
}
unset_dont_use [get_lib_cells */ICG*]
# A level may let slew and load repair change only the nets over a limit on the extracted wires
# (fix_repair_design_violators_only): every other signal net is marked do-not-touch for it, so that a
# margin on the estimates of the repaired nets does not also buffer the nets that meet the limits.
set untouchable {}
if {$fix_repair_design_violators_only} {
  set over [violating_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $over [$net getName]]} {
      $net setDoNotTouch 1
      lappend untouchable $net
    }
  }
  puts "Fix: slew and load repair limited to [dict size $over] nets over a limit on the extracted wires"
}
repair_design {*}$fix_repair_design_options
foreach net $untouchable {
  $net setDoNotTouch 0
}
repair_timing -setup -repair_tns 100 -setup_margin $fix_setup_margin -skip_buffer_removal
set hold_options {}
if {$hold_repair_allow_setup_violations} {
  lappend hold_options -allow_setup_violations
}
repair_timing -hold -hold_margin $fix_hold_margin {*}$hold_options

# Legalize only the new and resized cells
set cells_before [lindex $before 0]
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

set_case_analysis 0 [get_ports scan_en]
timing_line repaired
foreach corner $corner_names {
  puts "Fix repaired, worst setup endpoints at $corner:"
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
set count [write_edits $before [snapshot] $edits_file]
puts "Fix: $count edits written to $edits_file"
