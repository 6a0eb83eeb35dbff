# Fix stage of the top, third session: threshold-flavour swaps on the routed, extracted database
#
# The fix stage repairs on the ECO stage's extracted wires and then routes every net again, and that
# route moves the wires that repair judged. On the top's trial with a buffer of its own at each ready's
# gate enable (runs/top_fix.rst), sign-off then found 13 endpoints short of setup at SS, worst -19.2 ps
# (ntf_ready into u_notify.queued_valid, through a hold buffer that drives 14.4 fF), and 23 pins over the
# slew limit, each on a long net behind a buffer or inverter of one of the slower flavours. A cell that
# changes to the fastest flavour of the same outline and pin shapes keeps every wire valid, so this
# session makes only such swaps, on the route's own extracted wires, and needs no route: on the worst
# path of each endpoint under the setup margin, and at the driver of each net over the slew limit. A
# swap stands only if it gains what it was made for, keeps the hold slack through the cell at the floor
# or above (or no lower than before where it was already below), and puts no load pin of the cell's
# input nets over the slew limit that was not over it before.
#
# On that trial, swaps alone left 14 pins over the slew limit, on four nets whose driver was already
# of the fastest flavour (two BUFx5, a BUFx3 and a register) and on one input port's net, whose only load
# is a BUFx16f 180 um from the port. For these the session then gives the driver the smallest larger
# size (or, for a register, the fastest flavour) that brings the net under the limit on its extracted
# wires, and puts a buffer at the port and a hold buffer beside a port's lone buffer; the cells are
# legalized with every other cell locked, and the nets that they touch are routed again among the kept
# wires.
#
# Input: 6_4_fix.odb and 6_4_fix.spef as the route left them, kept as 6_4_fix.route.odb and
# 6_4_fix.route.spef. Output: 6_4_fix.odb and 6_4_fix.spef again, and the edits in 6_4_fix.touchup.tcl.

set ::clock_tree_built 1
source flow/open.tcl
source flow/$level/route.tcl
set_thread_count 4

# Sign-off read setup at SS 15 ps below this reading on the ready ports' paths (-19.2 against -4.4 ps at
# u_notify.queued_valid on the trial's routed database), and equal to it inside the core (-10.3 ps at
# u_cfg_bridge.echo_rdata[4] in both), so paths are worked on up to 20 ps of slack, and paths from an
# input port up to 40 ps: on the first top built with this session, its swaps left queued_valid at
# +20 ps or more here, and sign-off read it at -1.8 ps.
set touchup_setup_margin 20
set touchup_port_setup_margin 40
# Hold is kept at 5 ps or more through each swapped cell; this reading runs about 20 ps below sign-off's
# at FF on the port paths.
set touchup_hold_floor 5
# The library's max_transition (default_max_transition 320 ps in the ASAP7 libraries)
set touchup_slew_limit 320
# The fastest flavour first, then the one between
set touchup_flavours {SL L}
set touchup_passes 3
# A resized driver brings its net this far under the limit on the extracted wires
set touchup_slew_target 300
# An input port's net over the limit gets a buffer at the port, and a hold buffer beside its lone
# buffer. On the port buffer trial, snp_data[241]'s only load is a BUFx16f 180 um from the port, and the
# register behind it, u_ingress.arriving[145], had its hold from that slow wire: moving the BUFx16f next
# to the port took that hold slack from above 16.9 ps to -57.9 ps at SS on the extracted wires, and a
# new BUFx6f at the port to -20.6 ps at SS and -25.6 ps at FF. On that route's extracted wires, a BUFx2
# at the port read 191.6 ps of slew at the BUFx16f and -9.3 ps of hold (BUFx4 123.5 and -15.1 ps), so
# the port takes a BUFx2 and the hold buffer adds one more cell's delay beside the BUFx16f.
set touchup_port_buffer BUFx2_ASAP7_75t_R
set touchup_port_hold_buffer BUFx2_ASAP7_75t_R
set touchup_route_threads 10

set route_odb $out/6_4_fix.route.odb
set route_spef $out/6_4_fix.route.spef
file copy -force $out/6_4_fix.odb $route_odb
file copy -force $out/6_4_fix.spef $route_spef
load_checkpoint $route_odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner $route_spef
}
# Setup and hold with the scan enable free, so that both modes' paths are read (as repair does)

# A master's outline, pin shapes and routing and cut obstructions (as in flow/fix_route.tcl): a swap
# between two masters with equal shapes leaves every wire valid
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
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  return $shapes
}

# The faster masters of the same shapes for a cell, fastest first; none for registers, clock gates and
# latches, unless registers are asked for
proc faster_masters {inst {registers 0}} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  if {[regexp {^(ICG|DHL|DLL)} $base] || (!$registers && [regexp {^(SDF|DFF)} $base])} {
    return {}
  }
  set rank [dict create R 0 L 1 SL 2]
  set found {}
  foreach tag $::touchup_flavours {
    if {[dict get $rank $tag] <= [dict get $rank $flavour]} continue
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$tag]
    if {$master eq "NULL"} continue
    set key "$name [$master getName]"
    if {![dict exists $::same_shapes $key]} {
      dict set ::same_shapes $key [expr {[pin_shapes [$inst getMaster]] eq [pin_shapes $master]}]
    }
    if {[dict get $::same_shapes $key]} {
      lappend found $master
    }
  }
  return $found
}

# The database keeps the brackets of a name escaped, as a pattern of get_pins wants them
proc sta_pin {inst mterm_name} {
  return [get_pins "[$inst getName]/$mterm_name"]
}

# Worst hold slack through the cell's outputs, in ps; for a register, at its data and scan inputs too,
# whose hold time changes with the flavour
proc cell_hold {inst} {
  set worst 1e9
  set register [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {![$iterm isOutputSignal] && !($register && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK")} continue
    set slack [get_property [sta_pin $inst [[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Load pins of the cell's input nets and their worst slew, in ps
proc input_net_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [sta_pin [$load getInst] [[$load getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Worst slew at the load pins of the cell's output nets, in ps
proc output_net_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set slew [get_property [sta_pin [$load getInst] [[$load getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The larger sizes of a cell's family in the fastest flavour, smallest first, leaving out the
# platform's dont-use cells
proc larger_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family size strong flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_SL$} [$master getName] -> other_family other_size other_strong]} continue
      if {$other_family ne $family} continue
      if {$other_size < $size || ($other_size == $size && ($other_strong ne "f" || $strong eq "f"))} continue
      set skip 0
      foreach pattern $::dont_use {
        if {[string match $pattern [$master getName]]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend found [list [expr {$other_size * 2 + ($other_strong eq "f")}] $master]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

set swaps {}
# Try the faster masters of a cell in turn; measure is a command that returns the figure to raise
# (setup slack) or lower (slew) and gain the least change that counts. Returns 1 if a swap stands.
proc try_swap {inst measure sign gain reason {masters ""}} {
  set old [$inst getMaster]
  set before [{*}$measure]
  set hold_before [cell_hold $inst]
  set slew_before [input_net_slew $inst]
  if {$masters eq ""} {
    set masters [faster_masters $inst]
  }
  foreach master $masters {
    $inst swapMaster $master
    set after [{*}$measure]
    set hold_after [cell_hold $inst]
    set slew_after [input_net_slew $inst]
    set better [expr {$sign * ($after - $before) >= $gain}]
    set hold_ok [expr {$hold_after >= $::touchup_hold_floor || $hold_after >= $hold_before}]
    set slew_ok [expr {$slew_after <= $::touchup_slew_limit || $slew_after <= $slew_before}]
    if {$better && $hold_ok && $slew_ok} {
      lappend ::swaps [list [$inst getName] [$old getName] [$master getName] $reason $before $after $hold_after]
      puts [format "Touch-up: %s %s -> %s for %s, %.1f -> %.1f ps, hold through it %.1f ps" [$inst getName] \
        [$old getName] [$master getName] $reason $before $after $hold_after]
      return 1
    }
    $inst swapMaster $old
  }
  return 0
}

proc endpoint_slack {pin} {
  return [get_property $pin slack_max]
}

# The cells of a path's data part, from its endpoint back to the launching register or port, whether
# it starts at an input port, and the launching register where it is one of the kit's flops
proc data_path_cells {path_end} {
  set cells {}
  set from_port 0
  set register ""
  set end_inst [[$path_end pin] instance]
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "" || [get_full_name $inst] eq [get_full_name $end_inst]} continue
    # A port, a slice, a memory or the launching register ends the data part
    if {[get_property $inst ref_name] eq $::design} {
      set from_port 1
      break
    }
    if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} break
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      set register [sta::sta_to_db_inst $inst]
      break
    }
    if {[regexp {^(ICG|DHL|DLL)} [get_property $inst ref_name]]} break
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ni $cells} {
      lappend cells $db_inst
    }
  }
  return [list $cells $from_port $register]
}

proc setup_line {label} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "Touch-up %s at %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $label \
      $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts [format "Touch-up %s: %d slew and %d load violations" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

setup_line before

for {set pass 1} {$pass <= $touchup_passes} {incr pass} {
  set count [llength $swaps]
  # Setup: the worst path of each endpoint under the margin, cells from the endpoint back
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $touchup_port_setup_margin]
  # The paths are read before any swap: a swap updates the timing, and the paths found before it are gone
  set work {}
  foreach path_end $ends {
    lassign [data_path_cells $path_end] cells from_port register
    set margin [expr {$from_port ? $touchup_port_setup_margin : $touchup_setup_margin}]
    if {[$path_end slack] * 1e12 < $margin} {
      lappend work [list [$path_end pin] $cells $margin $register]
    }
  }
  puts "Touch-up pass $pass: [llength $work] endpoints under $touchup_setup_margin ps of setup slack, or $touchup_port_setup_margin ps from an input port"
  foreach item $work {
    lassign $item pin cells margin register
    foreach inst $cells {
      if {[endpoint_slack $pin] >= $margin} break
      try_swap $inst [list endpoint_slack $pin] 1 0.5 "setup at [get_full_name $pin]"
    }
    # Where the data part's cells leave the endpoint below zero, the launching register takes a faster
    # flavour of the same shapes, with the hold at its own inputs judged as well
    if {$register ne "" && [endpoint_slack $pin] < 0} {
      try_swap $register [list endpoint_slack $pin] 1 0.5 "setup at [get_full_name $pin], launching register" \
        [faster_masters $register 1]
    }
  }
  # Slew: the driver of each net with a pin over the limit
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {[string first (VIOLATED) $line] < 0} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      error "the slew violators' report has a line that was not read: $line"
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      puts "Touch-up: $pin_name is over the slew limit on a net that a port drives, no swap"
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst ni $drivers} {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    if {![try_swap $inst [list output_net_slew $inst] -1 1.0 "slew"]} {
      puts [format "Touch-up: %s (%s) drives a net at %.1f ps of slew and has no faster master that helps" \
        [$inst getName] [[$inst getMaster] getName] [output_net_slew $inst]]
    }
  }
  puts "Touch-up pass $pass: [expr {[llength $swaps] - $count}] swaps"
  if {[llength $swaps] == $count} break
}

set same_shape_swaps [llength $swaps]
setup_line "after the swaps"

# Nets still over the slew limit: a larger driver, or a port's lone buffer next to the port
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set resized {}
set port_buffers {}
set done {}
foreach line [split $text \n] {
  if {[string first (VIOLATED) $line] < 0} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    error "the slew violators' report has a line that was not read: $line"
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getName] in $done} continue
  lappend done [$db_net getName]
  set ports [$db_net getBTerms]
  if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
    set loads [$db_net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      puts "Touch-up: port [[lindex $ports 0] getName] drives a net over the slew limit whose load is no lone buffer, no edit"
      continue
    }
    set master [[ord::get_db] findMaster $touchup_port_buffer]
    set box [[lindex $ports 0] getBBox]
    set die [$block getDieArea]
    set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$die yMin]), [$die yMax] - [$master getHeight])}]
    set name touchup_port_buffer_[llength $port_buffers]
    lappend port_buffers [list $name $master $x $y $db_net [lindex $loads 0]]
    lappend swaps [list $name {} [$master getName] \
      "new at port [[lindex $ports 0] getName], ahead of a hold buffer beside [$buffer getName]" [output_net_slew $buffer] {} {}]
    puts [format "Touch-up: %s, a new %s at port %s, to drive its net to a new %s beside %s" $name [$master getName] \
      [[lindex $ports 0] getName] $touchup_port_hold_buffer [$buffer getName]]
    continue
  }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "Touch-up: net [$db_net getName] is over the slew limit and has no driver here, no edit"
    continue
  }
  # A register takes its fastest flavour; another cell the smallest larger size that meets the target
  set masters [larger_masters $driver]
  if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    set masters [faster_masters $driver 1]
  }
  set old [$driver getMaster]
  set chosen ""
  set best ""
  set best_slew $touchup_slew_limit
  foreach master $masters {
    $driver swapMaster $master
    set slew [output_net_slew $driver]
    if {[input_net_slew $driver] > $touchup_slew_limit || [cell_hold $driver] < $touchup_hold_floor} continue
    if {$slew <= $touchup_slew_target} {
      set chosen $master
      break
    }
    # Wire resistance can keep a long net above the target at any size: the size with the least slew
    # under the limit then stands
    if {$slew < $best_slew} {
      set best $master
      set best_slew $slew
    }
  }
  if {$chosen eq "" && $best ne ""} {
    set chosen $best
    $driver swapMaster $best
  }
  if {$chosen eq ""} {
    $driver swapMaster $old
    puts [format "Touch-up: %s (%s) drives %s at %.1f ps of slew, and no larger size brings it under %d ps" \
      [$driver getName] [$old getName] [$db_net getName] [output_net_slew $driver] $touchup_slew_limit]
    continue
  }
  set slew_after [output_net_slew $driver]
  set hold_after [cell_hold $driver]
  # Made again below, once the global router follows the edits
  $driver swapMaster $old
  lappend resized [list $driver $chosen]
  lappend swaps [list [$driver getName] [$old getName] [$chosen getName] "slew of [$db_net getName]" \
    [output_net_slew $driver] $slew_after $hold_after]
  puts [format "Touch-up: %s %s -> %s for the slew of %s, %.1f -> %.1f ps on the extracted wires, hold through it %.1f ps" \
    [$driver getName] [$old getName] [$chosen getName] [$db_net getName] [lindex $swaps end 4] $slew_after $hold_after]
}

set channel [open $out/6_4_fix.touchup.tcl w]
puts $channel "# Edits of the top's fix stage on its routed database, written by flow/moire_cqe/touchup.tcl"
puts $channel "# cell old_master new_master reason figure_before_ps figure_after_ps hold_through_cell_ps"
foreach swap $swaps {
  puts $channel [list touchup_edit {*}$swap]
}
close $channel
puts "Touch-up: [llength $swaps] edits written to $out/6_4_fix.touchup.tcl, $same_shape_swaps of them keeping every wire"

# Legalize the resized and new cells with every other cell locked, and route their nets again
if {[llength $resized] + [llength $port_buffers] > 0} {
  set_thread_count $touchup_route_threads
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[file exists flow/$level/route_regions.tcl]} {
    source flow/$level/route_regions.tcl
  }
  remove_fillers
  global_route -start_incremental
  set edited {}
  foreach item $resized {
    lassign $item inst master
    $inst swapMaster $master
    lappend edited $inst
  }
  foreach item $port_buffers {
    lassign $item name master x y port_net load
    # port -> port buffer (at the port) -> hold buffer (beside the lone buffer) -> lone buffer
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {buffer net} $name]]
    $net setSigType SIGNAL
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set hold_name [string map {port_buffer port_hold_buffer} $name]
    set hold [odb::dbInst_create $block [[ord::get_db] findMaster $touchup_port_hold_buffer] $hold_name]
    set hold_net [odb::dbNet_create $block [string map {buffer net} $hold_name]]
    $hold_net setSigType SIGNAL
    $hold setLocation {*}[[$load getInst] getLocation]
    $hold setPlacementStatus PLACED
    $load disconnect
    $load connect $hold_net
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $hold_net
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    lappend edited $inst $hold
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $edited || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental -allow_congestion
  set nets {}
  foreach inst $edited {
    lassign [$inst getLocation] x y
    puts [format "Touch-up: %s placed at %.2f %.2f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "Touch-up: [llength $nets] nets routed again among the kept wires"
  detailed_route -output_drc $out/6_4_fix.touchup.drc.rpt -droute_end_iter 16 -or_seed 1 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Touch-up route: $violations violations, see $out/6_4_fix.touchup.drc.rpt"
  if {$violations > 0} {
    error "the touch-up's route left $violations violations"
  }
  file copy -force $out/6_4_fix.touchup.drc.rpt $out/6_4_fix.drc.rpt
  filler_placement $fill_cells
  check_placement
  global_connect
  check_antennas -report_file $out/6_4_fix.antenna.rpt
}

if {![design_is_routed]} {
  error "nets are left unrouted after the touch-up"
}
write_db $out/6_4_fix.odb

# Extract the wires again
set_case_analysis 0 [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_4_fix.spef
foreach corner $corner_names {
  read_spef -corner $corner $out/6_4_fix.spef
}
setup_line "extracted again"
foreach corner $corner_names {
  puts "Touch-up, worst setup and hold endpoints at $corner:"
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
