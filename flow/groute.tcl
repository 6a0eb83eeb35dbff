# Global route with repair

set ::clock_tree_built 1
source flow/open.tcl
source flow/$level/route.tcl
load_checkpoint $out/5_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Layers and capacity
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

# Route, and stop on overflow with the failed database and the congestion report beside it
# The router runs with -allow_congestion, so that the incremental routes inside repair pass through a
# congested step (GRT-0232 stopped hold repair three times), and each route is then judged by its report.
proc route_or_stop {args} {
  set report [lindex $args [expr {[lsearch $args -congestion_report_file] + 1}]]
  file delete $report
  global_route -congestion_iterations 50 -verbose -allow_congestion {*}$args
  if {[file exists $report] && [string match "*violation type*" [read [set channel [open $report]]][close $channel]]} {
    write_db $::out/6_1_groute.failed.odb
    error "global route left overflow, see $report"
  }
}
pin_access
route_or_stop -congestion_report_file $out/6_1_groute.congestion.rpt

# Repair slew, capacitance and timing on the routed wires, with the scan enable free
unset_case_analysis [get_ports scan_en]
# Let hold repair cost setup where the level asks for it
set hold_options {}
if {[info exists hold_repair_allow_setup_violations] && $hold_repair_allow_setup_violations} {
  lappend hold_options -allow_setup_violations
}
if {[info exists repair_on_incremental_route] && $repair_on_incremental_route} {
  # Every repair inside one incremental global route, so that each net that repair changes is judged
  # on its own new global route, and the routes are legalized and closed once at the end.
  # Buffers are not removed: merging two nets stopped the incremental global route (GRT-0013).
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design {*}$repair_design_options
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  detailed_placement
  route_or_stop -end_incremental -congestion_report_file $out/6_1_groute.repair_timing.rpt
} else {
  estimate_parasitics -global_routing
  repair_design {*}$repair_design_options
  global_route -start_incremental
  detailed_placement
  route_or_stop -end_incremental -congestion_report_file $out/6_1_groute.repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  global_route -start_incremental
  detailed_placement
  route_or_stop -end_incremental -congestion_report_file $out/6_1_groute.repair_timing.rpt
}

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 20
check_placement

write_db $out/6_1_groute.odb
write_guides $out/6_1_groute.guide

# Report in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report_prefix $out/6_1_groute
source flow/report.tcl
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/6_1_groute.png
