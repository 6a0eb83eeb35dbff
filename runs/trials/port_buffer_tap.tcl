# Trial settings of the top's fix stage, not part of the flow, run with FIX_SETTINGS=runs/trials/port_buffer_tap.tcl:
# the flow's settings and moves, and then the gate of every pair in fix_hold_chain_bypass takes its input from
# a BUFx4 of its own on the port's net, placed at the gate (runs/top_fix.rst, "A buffer of its own at the port").
source flow/moire_cqe/fix.tcl
rename fix_level_edits fix_level_edits_flow
proc fix_level_edits {} {
  set block [ord::get_db_block]
  # First the flow's moves
  fix_level_edits_flow
  set n 0
  foreach pair $::fix_hold_chain_bypass {
    lassign $pair port_name end_pin
    set found [hold_chain_input $port_name $end_pin]
    if {$found eq {}} continue
    lassign $found input nets chain
    if {[llength $nets] < 2} continue
    set port_net [lindex $nets end]
    if {[$input getNet] ne [lindex $nets 0]} continue
    set gate [$input getInst]
    set original [$input getNet]
    set before [hold_slack $end_pin]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_tap_$n]
    set net [odb::dbNet_create $block port_tap_net_$n]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    incr n
    puts [format "Trial port tap: %s/%s on a new BUFx4 from %s, hold at %s %.1f ps, was %.1f ps" [$gate getName] \
      [[$input getMTerm] getName] $port_name $end_pin [hold_slack $end_pin] $before]
  }
}
