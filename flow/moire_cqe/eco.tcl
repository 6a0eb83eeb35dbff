# Top ECO

# The common ECO stage routes every net again from a fresh global route, which would take about three
# hours at the top (64 minutes of global route alone). The top trims the port registers' clock
# arrivals and repairs slew, load and hold on the extracted wires, then routes every net again on the
# global routes that it kept and updated.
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

# Bring the port registers to the mean clock arrival
# Sign-off holds every register on a port path within 5% of the period (47 ps) of the mean arrival of
# all registers, at every corner. The routed tree clocks the free input registers of the ingress and
# the broadcast up to 75 ps early and the notification outputs up to 87 ps late. Each early group on a
# leaf net gets a chain of delay buffers at its clock pins, and the clock gate of each late group is
# sized up.
proc port_register_instances {} {
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {[string match *_clk $name] || [string match *_rst_n $name] || [string match scan_* $name]} continue
    lappend data_inputs $port
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend data_outputs $port
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
    dict set found [get_full_name [$pin instance]] 1
  }
  return $found
}

# Deviation of each port register's clock pin from the mean at each corner, in ps
proc port_register_offsets {registers} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::clock_port]
  foreach corner $::corner_names {
    set sum 0.0
    dict for {pin corners} $latencies {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    set mean($corner) [expr {$sum / [dict size $latencies]}]
  }
  set offsets [dict create]
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    if {![dict exists $registers $name]} continue
    set row {}
    foreach corner $::corner_names {
      lappend row [expr {([dict get $corners $corner] - $mean($corner)) * 1e12}]
    }
    dict set offsets $name $row
    set ::port_register_db($name) [sta::sta_to_db_inst [$pin instance]]
  }
  return $offsets
}

proc report_port_offsets {label offsets} {
  set worst [lmap corner $::corner_names {expr 0.0}]
  set outside 0
  dict for {name row} $offsets {
    set index 0
    foreach value $row {
      if {abs($value) > abs([lindex $worst $index])} { lset worst $index $value }
      incr index
    }
    if {[tcl::mathfunc::max {*}[lmap value $row {expr {abs($value)}}]] > $::port_skew_limit} { incr outside }
  }
  puts [format "Port registers %s: %d, %d beyond %.1f ps; worst offset %s ps" $label [dict size $offsets] $outside \
    $::port_skew_limit [join [lmap corner $::corner_names value $worst {format "%s %.1f" $corner $value}] ", "]]
}

# Clock pins of the registers by the net that drives them
proc clock_pin_groups {names} {
  set groups [dict create]
  foreach name $names {
    set iterm [$::port_register_db($name) findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  return $groups
}

proc add_clock_buffer {name input_net iterms} {
  set master [[ord::get_db] findMaster $::port_trim_buffer]
  set buffer [odb::dbInst_create $::block $master $name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc trim_port_registers {allow_late} {
  set registers [port_register_instances]
  set offsets [port_register_offsets $registers]
  report_port_offsets before $offsets
  set early {}
  set late {}
  dict for {name row} $offsets {
    set slow [lindex $row 0]
    if {$slow < -$::port_trim_band} {
      lappend early [list $name [expr {max(1, round((-$slow - 0.5 * $::port_trim_band) / $::port_trim_stage))}]]
    } elseif {$allow_late && $slow > $::port_trim_band} {
      lappend late $name
    }
  }

  # Delay the early groups, one chain for each leaf net and chain length
  set chains [dict create]
  foreach entry $early {
    lassign $entry name stages
    set iterm [$::port_register_db($name) findITerm CLK]
    dict lappend chains [list [[$iterm getNet] getName] $stages] $iterm
  }
  set added 0
  set index 0
  dict for {key iterms} $chains {
    lassign $key net_name stages
    set net [$::block findNet $net_name]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [add_clock_buffer port_trim_${::port_trim_round}_${index}_$stage $net $iterms]
      incr added
    }
    incr index
  }

  # Speed up the late groups at their clock gate
  # A late port register sits behind a gate whose output drives a long net, so the gate is sized up
  # where there is one within four levels. Each resized gate is left unlocked for legalization. Moving
  # a late group above its leaf buffer was tried on this top and made it later once routed, since the
  # new buffer's wire to the group had no parasitics when the move was judged.
  dict for {net_name iterms} [clock_pin_groups $late] {
    set net [$::block findNet $net_name]
    for {set level 0} {$level < 4} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        if {[[$driver getMaster] getName] ne $::port_trim_gate && [$driver getName] ni $::port_trim_resized} {
          $driver swapMaster [[ord::get_db] findMaster $::port_trim_gate]
          lappend ::port_trim_resized [$driver getName]
        }
        break
      }
      if {[$driver findITerm A] eq "NULL"} break
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "Port registers: clock gates resized to $::port_trim_gate: [llength $::port_trim_resized]"
  puts "Port registers: [llength $early] early and [llength $late] late, $added clock buffers added"
  incr ::port_trim_round
  return $registers
}

# Port register offsets, in ps, and the cells that trim them
# The limit is sign-off's 5% of the core clock period. A BUFx4 adds about 20 ps at SS on a short net.
set port_skew_limit 47.05
set port_trim_band 25
set port_trim_stage 20
set port_trim_buffer BUFx4_ASAP7_75t_L
set port_trim_gate ICGx3_ASAP7_75t_R
set port_trim_round 0
set port_trim_resized {}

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

# Trim the port registers' clock arrivals on the opened global route
global_route -start_incremental
set port_registers [trim_port_registers 1]
report_port_offsets trimmed [port_register_offsets $port_registers]

# Repair slew and load on the extracted wires
# The first routed top ended with 192 pins over the slew limit at SS, since this stage repaired hold only.
repair_design

# Repair hold with the scan enable free
unset_case_analysis [get_ports scan_en]
set hold_options {}
if {$hold_repair_allow_setup_violations} {
  lappend hold_options -allow_setup_violations
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# Legalize the new and resized cells only
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $port_trim_resized} {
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
report_port_offsets routed [port_register_offsets $port_registers]
puts "ECO detailed route violations: $violations, see $out/6_3_eco.drc.rpt"
