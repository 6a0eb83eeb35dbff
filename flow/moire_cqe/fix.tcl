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

# Hold buffers ahead of a fork, taken off the branch that only setup binds
# The readies of the output streams reach their output stage's clock gate enable through one gate
# (specification, Ports), and the registers beside them, which need hold buffers, through buffers only.
# Hold repair put its buffers on the shared stretch ahead of the fork. On the top of record, cpl1_ready
# reaches lane 1's output gate enable and u_gather.g_output[1].ready_seen through three hold buffers and
# a BUFx16f, which fork only after them: sign-off found the gate enable 71.4 ps short of setup at SS,
# with 0.320 ns of hold slack at SS and 0.133 ns at FF, while ready_seen has 61.8 ps of hold at FF and
# 0.294 ns of setup there. The trial whose repair judged slew with a margin on every net (runs/top_fix.rst)
# left cpl0_ready's gate enable at -79.1 ps and ntf_ready's two at -49.1 and -18.6 ps at SS behind such
# chains of three and five hold buffers. For each pair below, of an input port and a clock gate enable,
# the gate's input that the chain drives moves to the net nearest the port, along the chain, on which
# the enable keeps at least fix_hold_chain_hold_floor of hold slack on this stage's reading; the hold
# buffers stay on the other branch, and hold repair then adds its own after the fork where the enable is
# under its margin. This stage reads hold at FF 20 ps below sign-off on these ports (-32.1 against
# -12.0 ps at u_ingress.arriving[60], 112.8 against 132.9 ps at lane 1's gate enable). With a floor of
# 25 ps no tap was taken on three of the four enables, whose chains are one to five hold buffers long
# and whose enables were then left at -40.8, -14.7 and -12.8 ps of setup at SS on this stage's reading
# after repair; on the port's own net they keep 1.5 to 8.0 ps here. That net is no tap: the floor of
# 0 ps moved cpl1_ready's onto it, which sign-off's port_buffers check refused (an input that meets
# logic with no buffer between), so the first tap keeps the chain's first buffer.
set fix_hold_chain_bypass {
  {cpl0_ready u_gather.g_output[0].u_output_gate.u_icg/ENA}
  {cpl1_ready u_gather.g_output[1].u_output_gate.u_icg/ENA}
  {ntf_ready u_notify.u_queue_gate.u_icg/ENA}
  {ntf_ready u_notify.u_output_gate.u_icg/ENA}
}
set fix_hold_chain_hold_floor 0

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
  foreach pair $::fix_hold_chain_bypass {
    lassign $pair port_name end_pin
    set found [hold_chain_input $port_name $end_pin]
    if {$found eq {}} {
      puts "Fix hold chain: $port_name does not reach $end_pin through one gate and buffers only, no edit"
      continue
    }
    lassign $found input nets chain
    set original [lindex $nets 0]
    set before [hold_slack $end_pin]
    # Taps from the port towards the gate; tap j leaves out the chain's first j buffers from the gate.
    # The port's own net is no tap: sign-off wants a buffer between an input and any logic (port_buffers).
    set moved 0
    for {set j [expr {[llength $nets] - 2}]} {$j >= 1} {incr j -1} {
      set skipped [lrange $chain 0 [expr {$j - 1}]]
      if {[llength [lsearch -all -glob [lmap inst $skipped {$inst getName}] hold*]] == 0} continue
      $input disconnect
      $input connect [lindex $nets $j]
      set after [hold_slack $end_pin]
      if {$after >= $::fix_hold_chain_hold_floor} {
        puts [format "Fix hold chain: %s/%s moved ahead of %s, hold at %s %.1f ps, was %.1f ps" \
          [[$input getInst] getName] [[$input getMTerm] getName] [join [lmap inst $skipped {$inst getName}] {, }] \
          $end_pin $after $before]
        set moved 1
        break
      }
      $input disconnect
      $input connect $original
    }
    if {!$moved} {
      puts [format "Fix hold chain: no tap between %s and %s keeps %.0f ps of hold, no edit (hold %.1f ps)" \
        $port_name $end_pin $::fix_hold_chain_hold_floor $before]
    }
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
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [get_property $driver ref_name] -> size flavour]} {
      puts [format "Fix clock: %s at %.1f ps is driven by %s, which is not sized here" [get_full_name $pin] $slew \
        [get_property $driver ref_name]]
      continue
    }
    set step [lsearch $::fix_clock_buffer_sizes $size]
    if {$step < 0 || $step == [llength $::fix_clock_buffer_sizes] - 1} continue
    set master [lindex $::fix_clock_buffer_sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
    set inst [sta::sta_to_db_inst $driver]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setPlacementStatus PLACED
    lappend resized [get_full_name $driver]
    puts [format "Fix clock: %s at %.1f ps, %s now %s" [get_full_name $pin] $slew [get_full_name $driver] $master]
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
