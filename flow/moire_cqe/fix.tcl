# Top settings of the fix stage (flow/fix_repair.tcl)

# Edits of the top's fix stage
# On the top of record, the settings of its first trial gave 5,199 edits (695 new cells: 447 slew, 24
# setup and 224 hold buffers; 374 cells resized), and their route among the kept wires (10,237 nets,
# with the cells' neighbours) stood at 1,943 router violations after 16 iterations; a route of every
# net on them left 3, in 75 minutes (runs/top_fix.rst). Slew repair with its margin had buffered every
# net near the limit on the estimates, not only the 54 nets over it on the extracted wires, and each
# change of threshold flavour had sent its cell's nets and neighbours to be routed again. Slew and load
# repair now change only the nets over a limit on the extracted wires, and a change of flavour keeps the
# wires (flow/fix_route.tcl), so that the route among the kept wires has fewer nets to route again.
set fix_edits 1
set fix_repair_design_violators_only 1

# Sign-off read setup at SS 23.6 ps worse than this stage's own reading on the top of record (-100.7 ps
# against -77.1 ps, both on the same routed database), so setup is repaired with that much in hand.
set fix_setup_margin 25

# Slew is repaired with 30% of the limit in hand on the estimates of the repaired nets, and the
# platform's wire estimates are kept. On the top of record, repair at the library's limit counted 54
# nets over the limit on the extracted wires repaired with 5 buffers, since their estimated wires were
# lighter, and left 76 pins over it. A trial with the estimates' capacitance raised to the extracted
# wires' 90th percentile (0.256 fF/um) left 2 pins over, but setup at -104.5 ps on its estimates; this
# margin, on every net, left 1 pin over and -40.8 ps, with 447 buffers and 210 cells resized by slew
# repair.
# The nets over the limit on the extracted wires are also cut to 80 um: on the first route of every net
# after these repairs, sign-off still found 16 pins over the limit at SS, worst 0.409 ns at
# u_doorbell_merge.g_half[1].held[0], whose BUFx16f stands 127 um away and which the ECO stage's wires
# had at the same slew; its estimated wire met the limit with the margin, so repair left it.
set fix_repair_design_options {-slew_margin 30 -cap_margin 10 -max_wire_length 80}
set fix_measured_wire_capacitance 0

# Clock edits ahead of repair
# On the top of record, sign-off found one clock pin over the 60 ps slew limit at TT (71.8 ps; 78.2 ps
# at SS behind a BUFx12). Repair does not touch clock nets, so a clock buffer that drives a pin over the
# bound at SS takes the next size of its flavour.
# Sign-off also found one port register 58.5 ps after the mean arrival at SS, against 47.05 ps
# (u_doorbell_merge.g_half[1].held[0]). This stage's own measure (flow/moire_cqe/port_registers.tcl)
# counts 625 port registers where sign-off counts 631, that one not among them, and puts the latest at
# 40.6 ps, so a move of late registers judged on it was tried and dropped: it moved five lane
# registers that sign-off had not found late.
set fix_clock_slew_bound 60
set fix_clock_buffer_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# The next size did not help that pin: with its buffer a BUFx12f, sign-off still read 69.0 ps at TT
# (commit a0d19e6). The register, u_gather.g_output[0].output_entry[143], stands 45 um from its clock
# buffer, whose other sinks and every other leaf buffer of that gated clock lie within 6 um of it; its
# data input comes from a gate 1.7 um from the buffer, and its output goes back west through a BUFx2
# beside it (place17674, to place17673 at x = 573 um). A register over the bound farther than
# fix_clock_sink_distance from its clock buffer therefore moves next to the buffer, with the buffers
# within fix_clock_sink_buffer_distance of it that its outputs drive, and is legalized there with every
# other cell locked; the buffer is not sized then.
set fix_clock_sink_distance 20
set fix_clock_sink_buffer_distance 5

# A buffer of its own at the port for each ready's clock gate enable
# The readies of the output streams reach their output stage's clock gate enable through one gate
# (specification, Ports), and the registers beside them, which need hold buffers, through buffers only.
# Hold repair put its buffers on the shared stretch ahead of the fork. On the top of record, cpl1_ready
# reached lane 1's output gate enable and u_gather.g_output[1].ready_seen through three hold buffers and
# a BUFx16f, which forked only after them: sign-off found the gate enable 71.4 ps short of setup at SS,
# with 0.320 ns of hold slack at SS and 0.133 ns at FF. Moving the gate's input to a net along the chain
# nearer the port, on which the enable kept at least 0 ps of hold on this stage's reading, left
# cpl0_ready's enable at -73.0 ps of setup at sign-off (commit a0d19e6); the port's own net gave the best
# setup (-22.9 ps at sign-off) but sign-off's port_buffers check refused it (an input that meets logic
# with no buffer between). So for each pair below, of an input port and a clock gate enable, the gate's
# input that the chain of buffers drives takes a BUFx4 of its own on the port's net, placed at the gate;
# the hold buffers stay on the registers' branch, and hold repair adds its own after the fork where the
# enable is under its margin. Its trial (runs/top_fix.rst, "A buffer of its own at the port") read
# setup at -0.0 ps at SS on the repair's estimates and -10.3 ps on the routed, extracted wires.
set fix_hold_chain_bypass {
  {cpl0_ready u_gather.g_output[0].u_output_gate.u_icg/ENA}
  {cpl1_ready u_gather.g_output[1].u_output_gate.u_icg/ENA}
  {ntf_ready u_notify.u_queue_gate.u_icg/ENA}
  {ntf_ready u_notify.u_output_gate.u_icg/ENA}
}
set fix_port_buffer_master BUFx4_ASAP7_75t_R

# The input of the gate that drives end_pin which the port reaches through buffers only, the nets along
# that chain from the gate's input to the port's, and the chain's buffers from the gate back to the port
proc hold_chain_input {port_name end_pin} {
  set block [ord::get_db_block]
  set separator [string last / $end_pin]
  set inst_name [string range $end_pin 0 [expr {$separator - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "fix_hold_chain_bypass names $end_pin, whose cell is not in the design"
  }
  set gate_net [[$inst findITerm [string range $end_pin [expr {$separator + 1}] end]] getNet]
  set gate ""
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    return {}
  }
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set chain {}
    set nets [list $net]
    while 1 {
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        break
      }
      lappend nets $net
    }
    if {$port eq $port_name} {
      return [list $input $nets $chain]
    }
  }
  return {}
}

# A pin's worst hold slack over the corners, in the constraints' unit (ps)
proc hold_slack {pin_name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  return [get_property $pin slack_min]
}

proc fix_level_edits {} {
  set block [ord::get_db_block]
  set ::fix_moved_cells {}
  set n 0
  foreach pair $::fix_hold_chain_bypass {
    lassign $pair port_name end_pin
    set found [hold_chain_input $port_name $end_pin]
    if {$found eq {}} {
      puts "Fix port buffer: $port_name does not reach $end_pin through one gate and buffers only, no edit"
      continue
    }
    lassign $found input nets chain
    if {[llength $nets] < 2} {
      puts "Fix port buffer: the gate ahead of $end_pin takes $port_name from the port's net, no edit"
      continue
    }
    set port_net [lindex $nets end]
    set gate [$input getInst]
    set before [hold_slack $end_pin]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::fix_port_buffer_master] port_tap_$n]
    set net [odb::dbNet_create $block port_tap_net_$n]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    incr n
    puts [format "Fix port buffer: %s/%s on %s from %s, hold at %s %.1f ps, was %.1f ps" [$gate getName] \
      [[$input getMTerm] getName] [$buffer getName] $port_name $end_pin [hold_slack $end_pin] $before]
  }
  set resized {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::fix_clock_slew_bound} continue
    set driver ""
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "output"} {
        set driver [$load instance]
      }
    }
    if {$driver eq "" || [get_full_name $driver] in $resized} continue
    # A register far from its clock buffer moves next to it, with the buffers that only it drives
    set register [sta::sta_to_db_inst [$pin instance]]
    set buffer [sta::sta_to_db_inst $driver]
    lassign [$register getLocation] register_x register_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($register_x - $buffer_x) + abs($register_y - $buffer_y)) / 1000.0}]
    if {$distance > $::fix_clock_sink_distance} {
      set dx [expr {$buffer_x - $register_x}]
      set dy [expr {$buffer_y - $register_y}]
      set moved [list $register]
      foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {$cell eq $register || ![$load isInputSignal]} continue
          if {![string match BUF* [[$cell getMaster] getName]]} continue
          lassign [$cell getLocation] x y
          if {abs($x - $register_x) + abs($y - $register_y) > 1000 * $::fix_clock_sink_buffer_distance} continue
          lappend moved $cell
        }
      }
      foreach cell $moved {
        lassign [$cell getLocation] x y
        # The floorplan left its anchor registers FIRM, whose origin does not change
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        lappend ::fix_moved_cells $cell
      }
      puts [format "Fix clock: %s at %.1f ps, %.1f um from %s; moved next to it with %d buffer(s) that it alone drives" \
        [get_full_name $pin] $slew $distance [get_full_name $driver] [expr {[llength $moved] - 1}]]
      continue
    }
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [get_property $driver ref_name] -> size flavour]} {
      puts [format "Fix clock: %s at %.1f ps is driven by %s, which is not sized here" [get_full_name $pin] $slew \
        [get_property $driver ref_name]]
      continue
    }
    set step [lsearch $::fix_clock_buffer_sizes $size]
    if {$step < 0 || $step == [llength $::fix_clock_buffer_sizes] - 1} continue
    set master [lindex $::fix_clock_buffer_sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setPlacementStatus PLACED
    lappend resized [get_full_name $driver]
    puts [format "Fix clock: %s at %.1f ps, %s now %s" [get_full_name $pin] $slew [get_full_name $driver] $master]
  }
  # The moved cells are legalized here, with every other cell locked: the stage's own legalization after
  # repair locks every cell that keeps its master, these among them
  if {[llength $::fix_moved_cells] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst in $::fix_moved_cells || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $::fix_moved_cells {
      lassign [$inst getLocation] x y
      puts [format "Fix clock: %s legalized at %.2f %.2f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}

# Route of every net on the global routes after the edits, as the ECO stage does
# On the top of record, 1,666 edits (258 new cells, 240 masters changed, 154 of them keeping their
# wires as another flavour, 35 cells moved) sent 2,882 nets to be routed again among the kept wires, and
# that route did not converge: 12,490, 860, 13,150, 1,520 and 13,810 violations in its first five
# iterations, when it was stopped. The trial with every net routed again had converged to 3.
set fix_route_every_net 1
set fix_route_threads 10
# A second round of that trial, among the kept wires, left the same 3 violations (M7 at a chip bus
# band's end, x = 696.7 to 698.7 um, y = 144.44 um), so later rounds route the nets that they name
# again from the start
set fix_route_violating_nets_again 1

# The route session replays the repair session's edits on the ECO stage's database, where the registers
# that the floorplan placed as anchors are FIRM and keep their origin; a register that the clock edits
# above moved is made PLACED there first. No net is routed again for it beyond the edits' own.
proc fix_route_level_edits {drc_report} {
  set channel [open $::out/6_4_fix.edits.tcl]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![string match {fix_place *} $line]} continue
    set inst [$::block findInst [lindex $line 1]]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      puts "Fix route: [$inst getName] was FIRM, made PLACED for its move"
    }
  }
  return {}
}
