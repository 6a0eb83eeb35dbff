# Top hold ECO

# The common ECO stage routes every net again from a fresh global route, which would take about three
# hours at the top (64 minutes of global route alone). The top repairs hold only, on the extracted
# wires, and routes every net again on the global routes that it kept and updated.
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

# Read the routed wires at every corner
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_3_eco.before.spef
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
timing_line before

# Remember each net's pins, so that the split nets can be found afterwards
proc net_pins {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $found
}
set before [net_pins]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

# Repair hold with the scan enable free, on the opened global route
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set hold_options {}
if {$hold_repair_allow_setup_violations} {
  lappend hold_options -allow_setup_violations
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# Legalize the new buffers only
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the nets that the new buffers split
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    incr changed
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells added, $changed nets changed"

# Route every signal net again on the global routes
# Destroying the wires of the changed nets alone left the router rerouting every net over the old
# wires (3.4 million violations after its first iteration), as on the slice, so every wire goes.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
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

# Rename each net that shares its name with a cell
# Trees built before the slice clock chains named their nets apart gave each chain buffer's output net
# the buffer's name, and a Verilog reader refuses the written netlist.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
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
