# Timing ECO on the routed block

set ::clock_tree_built 1
source flow/open.tcl
source flow/$level/route.tcl
set_thread_count $route_threads
load_checkpoint $out/6_2_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Lower the capacity of a level's crowded regions, where it asks for it
if {[file exists flow/$level/route_regions.tcl]} {
  source flow/$level/route_regions.tcl
}

# Pad cells for legalization where the level asks for it
if {[file exists flow/$level/padding.tcl]} {
  source flow/$level/padding.tcl
}

# Take the fillers out and open the global route that the detailed route followed, whose guides the
# database keeps, so that repair can estimate the nets it changes from global routes. Without an
# incremental global route open, repair crashed in the router's callback on its first cell swap
# (addDirtyNet), with or without a global route in the session.
# The detailed router's pin access is not run here: with it alive in the session, repair crashed in its
# update of the swapped cells (updateDirtyPAData).
remove_fillers
global_route -start_incremental

# Extract the routed wires and read them at every corner
# Nets that repair changes are estimated from their global routes, the others keep their extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_eco.before.spef
estimate_parasitics -global_routing
foreach corner $corner_names {
  read_spef -corner $corner $out/6_3_eco.before.spef
}
set_case_analysis 0 [get_ports scan_en]
proc timing_line {label} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s at %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Remember every cell's master, place and nets, so that the changed ones can be found afterwards
proc snapshot {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $found
}

# Repair with the scan enable free, so that the shift paths keep their hold repair
set before [snapshot]
timing_line before
unset_case_analysis [get_ports scan_en]

# Keep the detailed route where its extracted wires already meet every limit and it left no violation
# The route again of every net below moved the wires of the run at half the slew limit enough to take
# setup at SS from -6.6 ps, as repair left it, to -60.0 ps, so it is run only where repair is needed.
# The fanout count is not read: sta::max_fanout_violation_count crashed this session (signal 11 in
# CheckFanouts::check) on a slice route with no violation; fanout is left to sign-off's check.
set route_violations [llength [regexp -all -inline {violation type:} [read [open $out/6_2_route.drc.rpt]]]]
set keep_route [expr {$route_violations == 0 && [sta::max_slew_violation_count] == 0
  && [sta::max_capacitance_violation_count] == 0}]
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set keep_route 0
  }
}
# Extraction drops the router's minimum-area patches from the wires in this session, so a kept route
# is copied from the detailed route's database.
if {$keep_route} {
  puts "ECO: the detailed route meets every limit on its extracted wires, so it is kept as it is"
  file copy -force $out/6_2_route.odb $out/6_3_eco.odb
  file copy -force $out/6_2_route.drc.rpt $out/6_3_eco.drc.rpt
  file copy -force $out/6_2_route.antenna.rpt $out/6_3_eco.antenna.rpt
  file copy -force $out/6_3_eco.before.spef $out/6_3_eco.after.spef
  set_case_analysis 0 [get_ports scan_en]
  timing_line after
  puts "ECO detailed route violations: 0, see $out/6_3_eco.drc.rpt"
  exit
}

# The clock gates may now take a faster flavour or size, since the tree is built and their enables
# end many of the worst paths (ICGx1 at RVT needs 74 ps of setup at SS).
unset_dont_use [get_lib_cells */ICG*]
# Repair slew and load first: the fifth slice run, with timing repair alone here, ended with a BUFx5 of the
# reset tree driving 109 loads at 0.72 ns of slew at SS.
if {![info exists eco_repair_design_options]} {
  set eco_repair_design_options $repair_design_options
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $route_setup_margin
}
repair_design {*}$eco_repair_design_options
# Buffers are not removed: merging two nets stopped the incremental global route (GRT-0013).
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Legalize only the new and resized cells
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

# Close the incremental global route, whose congestion counts the old detailed wires
global_route -end_incremental -allow_congestion

# Route every signal net again on the kept global routes
# Routing only the changed nets on top of the old wires was tried first: with the global router opened
# on the routed database, repair stopped twice inside the router (RSZ-0074, GRT-0013), and once it ran,
# the detailed router met 3,057 nets with broken wires and crashed. Resized clock gates change pin
# shapes too, so the clock nets are routed again as well, on their own layers.
# The eighth slice run routed every net again from a fresh global route here: its repair had left
# -11.4 ps of setup at SS on the extracted wires, and the new wires gave -65.7 ps. The unchanged nets
# now keep the guides that the detailed route followed, and only the changed nets get new ones.
set after [snapshot]
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, $destroyed nets to route again"
detailed_route -output_drc $out/6_3_eco.drc.rpt -droute_end_iter $route_end_iteration -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]

# Fill the rows again
filler_placement $fill_cells
check_placement
global_connect
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
check_antennas -report_file $out/6_3_eco.antenna.rpt
write_db $out/6_3_eco.odb

# Report on the wires extracted again
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_eco.after.spef
foreach corner $corner_names {
  read_spef -corner $corner $out/6_3_eco.after.spef
}
timing_line after
puts "ECO detailed route violations: $violations, see $out/6_3_eco.drc.rpt"
