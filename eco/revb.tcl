# Revision B I/O ECO

set ::clock_tree_built 1
source flow/open.tcl
source flow/moire_cqe/route.tcl
set_thread_count $revb_route_threads

# Start from the signed-off rev A database
# REVB_START_DB and REVB_START_SPEF name another rev A database; an empty SPEF name times the start on
# its global routes.
if {[info exists ::env(REVB_START_DB)]} {
  set revb_start_db $::env(REVB_START_DB)
}
if {[info exists ::env(REVB_START_SPEF)]} {
  set revb_start_spef $::env(REVB_START_SPEF)
}
puts "ECO: rev B from $revb_start_db, parasitics [expr {$revb_start_spef eq "" ? "from its global routes" : $revb_start_spef}]"
load_checkpoint $revb_start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc timing_line {label} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s at %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Worst setup slack from and to the ports of each rev B interface, in ps
suppress_message STA 1010
proc port_slack_line {label} {
  foreach corner $::corner_names {
    set fields {}
    foreach {name ports} {snoop snp_* lanes cpl*} {
      set inputs [get_ports -quiet -filter "direction == input" $ports]
      set outputs [get_ports -quiet -filter "direction == output" $ports]
      set worst 1e9
      foreach {option group} [list -from $inputs -to $outputs] {
        if {![llength $group]} continue
        foreach path [find_timing_paths $option $group -path_delay max -corner $corner] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
      lappend fields [format "%s %.1f ps" $name $worst]
    }
    puts "ECO $label at $corner, worst setup on the rev B ports: [join $fields {, }]"
  }
}

# Every cell's master, place and orientation
proc cell_places {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# Read the start's parasitics at every corner
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
if {$revb_start_spef ne ""} {
  foreach corner $corner_names {
    read_spef -corner $corner $revb_start_spef
  }
}
set_case_analysis 0 [get_ports scan_en]
timing_line "rev A wires, rev B budgets"
port_slack_line "rev A wires"
set start_cells [cell_places]

# Find the free M4 tracks on the east edge above the spine
# A track is free where the pin, and its way west across the east channel to the slice, keep the
# clearance from every supply shape and obstruction on the pin layer.
set die [$block getDieArea]
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $revb_pin_layer]
set spine_top [expr {$edge_channel_y + $slice_height + $spine_height}]
set channel_left [$die xMin]
foreach inst [$block getInsts] {
  if {[string match $slice_pattern [$inst getName]]} {
    set channel_left [expr {max($channel_left, [[$inst getBBox] xMax])}]
  }
}
set clearance [expr {round($revb_pin_clearance * $dbu)}]
set half_width [expr {[$pin_layer getWidth] / 2}]
set keepouts {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer && [$box xMax] > $channel_left} {
        lappend keepouts [list [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $pin_layer && [$box xMax] > $channel_left} {
    lappend keepouts [list [$box yMin] [$box yMax]]
  }
}
set grid [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternY 0] origin count step
set free_tracks {}
set last -1e12
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$origin + $index * $step}]
  if {$y - $half_width - $clearance < round($spine_top * $dbu) || $y + $half_width + $clearance > [$die yMax]} continue
  if {$y - $last < $revb_pin_step * $step} continue
  set blocked 0
  foreach keepout $keepouts {
    lassign $keepout bottom top
    if {$y + $half_width + $clearance > $bottom && $y - $half_width - $clearance < $top} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $y
    set last $y
  }
}
puts [format "ECO: %d free %s tracks on the east edge from %.3f um, %d supply shapes and obstructions in the east channel" \
  [llength $free_tracks] $revb_pin_layer [expr {[lindex $free_tracks 0] / double($dbu)}] [llength $keepouts]]

# Move the lane pins onto the lowest free tracks, readies first
set lane_ports {}
foreach pattern $revb_pin_groups {
  set matched {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend matched [$bterm getName]
    }
  }
  if {![llength $matched]} {
    error "ECO: no port matches $pattern"
  }
  lappend lane_ports {*}[lsort -dictionary $matched]
}
if {[llength $lane_ports] > [llength $free_tracks]} {
  error "ECO: [llength $lane_ports] lane pins need more than the [llength $free_tracks] free tracks"
}
set pin_length_dbu [expr {round($pin_length * $dbu)}]
foreach name $lane_ports y [lrange $free_tracks 0 [expr {[llength $lane_ports] - 1}]] {
  place_pin -pin_name $name -layer $revb_pin_layer \
    -location [list [expr {([$die xMax] - $pin_length_dbu / 2) / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list $pin_length [expr {2 * $half_width / double($dbu)}]]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}
puts [format "ECO: %d lane pins on the east edge from %.3f to %.3f um" [llength $lane_ports] \
  [expr {[lindex $free_tracks 0] / double($dbu)}] [expr {[lindex $free_tracks [expr {[llength $lane_ports] - 1}]] / double($dbu)}]]

# Find the buffers between each lane pin and its register that stand above the spine
proc chain_cell {inst} {
  foreach pattern $::revb_chain_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$io eq "any" || ($io eq "output" && [$iterm isOutputSignal]) || ($io eq "input" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
set spine_top_dbu [expr {round($spine_top * $dbu)}]
set moved_cells [dict create]
foreach name $lane_ports {
  set bterm [$block findBTerm $name]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || ![chain_cell $inst]} continue
      if {[$bterm getIoType] eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      dict set seen [$inst getName] 1
      if {[lindex [$inst getLocation] 1] >= $spine_top_dbu} {
        dict set moved_cells [$inst getName] $pin_y
      }
      foreach next [signal_iterms $inst [expr {[$bterm getIoType] eq "OUTPUT" ? "input" : "output"}]] {
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
}

# Place them beside their pins and legalize them with every other cell locked
set kept {}
dict for {name pin_y} $moved_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$die xMax] - round(2.0 * $dbu) - [[$inst getMaster] getWidth]}] $pin_y
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
puts "ECO: [dict size $moved_cells] lane chain buffers moved next to their pins"

# Route the moved nets globally, and time every net on its global route
# A SPEF read in this session drops the estimates of every net that it lacks: with the moved nets left
# out of the start's SPEF, the trial on the provisional top found their 649 drivers without parasitics.
global_route -end_incremental -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
set touched [dict create]
foreach name $lane_ports {
  dict set touched [[[$block findBTerm $name] getNet] getName] 1
}
dict for {name pin_y} $moved_cells {
  foreach iterm [signal_iterms [$block findInst $name] any] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
timing_line "pins moved"
port_slack_line "pins moved"

# Repair only the paths between the rev B ports and their registers
# Every other signal net is marked do-not-touch for the repairs, so that the ECO does not reach into
# paths that rev A signed off. Cells are not marked: a do-not-touch register stops repair from buffering
# the net into it (RSZ-3006).
set rev_b_inputs [get_ports -filter "direction == input" {snp_* cpl*}]
set rev_b_outputs [get_ports -filter "direction == output" {snp_* cpl*}]
# Names are compared without the escapes that the database keeps in them.
set cone_nets [dict create]
foreach pin [concat [get_fanout -from $rev_b_inputs -flat] [get_fanin -to $rev_b_outputs -flat]] {
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    dict set cone_nets [string map {\\ {}} [get_full_name $net]] 1
  }
}
foreach bterm [$block getBTerms] {
  if {([string match snp_* [$bterm getName]] || [string match cpl* [$bterm getName]]) && [$bterm getNet] ne "NULL"} {
    dict set cone_nets [string map {\\ {}} [[$bterm getNet] getName]] 1
  }
}
set untouchable {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $cone_nets [string map {\\ {}} [$net getName]]]} {
    $net setDoNotTouch 1
    lappend untouchable $net
  }
}
puts "ECO: repairs limited to [dict size $cone_nets] nets between the rev B ports and their registers"
unset_case_analysis [get_ports scan_en]
repair_design {*}$revb_repair_design_options
# Pin swaps and clones are left out, since they reconnect the other inputs of a gate, whose nets are
# do-not-touch (ODB-0372).
repair_timing -setup -repair_tns 100 -setup_margin $revb_setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
# Hold repair may not cost setup here, unlike rev A's at global route: a trial on the top after its
# tree put two hold buffers ahead of the fork of cpl0_ready, and its clock gate enable lost 25 ps of
# setup on them.
repair_timing -hold -hold_margin $revb_hold_margin
foreach object $untouchable {
  $object setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells with every other cell locked
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
timing_line repaired
port_slack_line repaired

# Count the instances added or moved against the start
set added 0
set moved 0
set resized 0
set removed 0
set now [cell_places]
dict for {name row} $now {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[lindex $row 0] ne $master} {
    incr resized
    if {[[[$block findInst $name] getMaster] findMTerm CLK] ne "NULL"} {
      puts "ECO: register $name resized from $master to [lindex $row 0]"
    }
  }
  if {[lrange $row 1 3] ne [list $x $y $orient]} {
    incr moved
  }
}
dict for {name row} $start_cells {
  if {![dict exists $now $name]} {
    incr removed
  }
}
puts "ECO: $added instances added, $moved moved, $resized resized, $removed removed"
set channel [open $out/revb_instances.txt w]
puts $channel "added $added moved $moved resized $resized removed $removed limit $revb_instance_limit"
close $channel
if {$added + $moved > $revb_instance_limit} {
  error "ECO: [expr {$added + $moved}] instances added or moved, over the limit of $revb_instance_limit"
}
if {$removed} {
  error "ECO: $removed instances of the start were removed"
}

# Find the nets whose pins changed or moved
# Every new or resized cell's nets are routed again, with the lane ports' nets and the moved cells' nets.
dict for {name row} $now {
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $row} continue
  foreach iterm [signal_iterms [$block findInst $name] any] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Route the touched nets among the kept wires
global_route -end_incremental -allow_congestion
set routed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr routed
}
puts "ECO: $routed nets to route again among the kept wires"
# A pin without access point (DRT-1231) stops the router before it changes the database: its net is then
# routed again from the start as well, and the router is called again, up to five times.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/revb.drc.rpt -droute_end_iter $revb_route_end_iteration \
    -or_seed 1 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name] || [incr attempts] > 5} {
    error $message
  }
  set separator [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
  puts "ECO route: $pin_name has no access point, its net [$net getName] is routed again from the start"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [detailed_route_num_drvs]

# Fill the rows again, and leave the router's violations for sign-off to judge
filler_placement $fill_cells
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}
check_antennas -report_file $out/revb.antenna.rpt

# Write the database before extraction, which drops the router's minimum-area patches from the wires
write_db $out/6_final.odb
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

# Extract with the kit's rules and read the result back at every corner
# The kit has one set of extraction rules, so the SPEF of each corner holds the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corner_names {
  file copy -force $out/6_final.spef $out/${design}_$corner.spef
  read_spef -corner $corner $out/6_final.spef
}

# Report in functional mode
set report_prefix $out/6_final
source flow/report.tcl
timing_line routed
port_slack_line routed
puts "ECO detailed route violations: $violations, see $out/revb.drc.rpt"
