# Fix stage of the top, last session: clock trim by threshold-flavour swaps on the routed database
#
# The core skew through the hierarchy is the spread of the core_clk arrival over every core register of
# the top and the eight slices (make check-core-skew, midway between early and late arrival at SS). On the
# top of record before this session it was 126.1 ps against 100 ps: the earliest registers were in
# u_slice_2 to u_slice_7 (742.9 to 749.7 ps), whose clock pins the tree stage hangs about 18 ps earlier
# than those of u_slice_0 and u_slice_1, and the latest were echo registers of the register bridge
# (869.0 ps), which the tree stage clocks later through four extra buffers after their gate
# (clock_gate_delays in settings.tcl), then u_gather.g_output[0] (856.4 ps). Every slice register arrives
# between 116.8 and 203.4 ps after its slice's clock entry, and the entry 2.7 ps after the output of the
# last buffer of the slice's clock chain.
#
# This session moves both ends by changing the flavour of clock buffers to one of the same outline and
# pin shapes, which keeps every wire of the routed database:
# - BUFx4 stages of the slice clock chains from LVT to RVT, each adding 7.4 ps at SS (2.2 ps at FF):
#   three in u_slice_2 to u_slice_4, two in u_slice_5 to u_slice_7 and one in u_slice_0, which brings every
#   slice's earliest register to 763.7 ps or later and its latest to 856.4 ps or earlier at SS;
# - the first three BUFx4 of each echo gate copy's delay chain from LVT to SLVT, each taking 3.9 ps at SS,
#   which brings the echo registers from 869.0 to 857.5 ps. Their worst setup path
#   (request_slice[2] into echo_rdata[24], +20.3 ps at SS at the top's sign-off of record) loses about
#   the same, and a fourth swap would leave it about 5 ps.
# On the top of record, a trial of this session in a scratch folder read the spread at about 94.8 ps
# (762.7 ps at u_ingress.buffer[198] to 857.5 ps at the echo registers, against 126.0 ps before), the
# worst setup at SS at 9.8 ps (from 13.6) and the worst hold at 13.9 ps at SS (from 11.5) and 8.8 ps at FF
# (unchanged). The session prints this reading, before and after, on the extracted wires.
#
# The swaps must leave setup and hold met at both corners of this session's reading: the session fails
# otherwise, and writes nothing. Hold at the slice inputs at FF, the side that later slice clocks cost,
# was at least 11.3 ps at u_slice_0 and u_slice_1 and 29.9 ps at u_slice_2 to u_slice_7 at the top's
# sign-off of record.
#
# Input: 6_4_fix.odb and 6_4_fix.spef as the touch-up left them, kept as 6_4_fix.trim_in.odb. Output:
# 6_4_fix.odb again, with the same SPEF, and the swaps in 6_4_fix.clock_trim.txt.

set ::clock_tree_built 1
source flow/open.tcl
set_thread_count 4

# Instance patterns and their new master, with the number of instances each must match
set clock_trim_swaps {
  slice_clock_u_slice_0_2           BUFx4_ASAP7_75t_R  1
  slice_clock_u_slice_\[234\]_\[234\] BUFx4_ASAP7_75t_R  9
  slice_clock_u_slice_\[567\]_\[23\]  BUFx4_ASAP7_75t_R  6
  u_cfg_bridge_u_echo_gate_u_icg*_delay_\[012\] BUFx4_ASAP7_75t_SL 18
}

# Slice register arrival after the last chain buffer's output, least and most, in ps at SS
# From the flat arrivals of the top of record (make check-core-skew): entry 2.7 ps after the chain's end,
# registers 116.8 to 203.4 ps after the entry.
set slice_register_offsets {119.5 206.1}

set trim_in $out/6_4_fix.trim_in.odb
file copy -force $out/6_4_fix.odb $trim_in
load_checkpoint $trim_in
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner $out/6_4_fix.spef
}

# A master's outline, pin shapes and routing and cut obstructions, as in the touch-up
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

# Midway between the early and late rising core_clk arrival at a pin at SS, in ps, as the skew check reads it
proc arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  set corner [lindex $::corner_names 0]
  if {![dict exists $times $::clock_port $corner]} {
    return ""
  }
  return [expr {[dict get $times $::clock_port $corner] * 1e12}]
}

# The top's register clock pins, and the last buffer of each slice's clock chain
set top_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend top_registers [$clock getName]
}
set chain_ends {}
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}}]] {
  set driver ""
  foreach iterm [[[[$block findInst $inst] findITerm $clock_port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
    }
  }
  if {$driver eq ""} {
    error "the clock pin of $inst has no driver"
  }
  lappend chain_ends $inst $driver
}
if {[llength $chain_ends] != 16} {
  error "found [expr {[llength $chain_ends] / 2}] slices, not eight"
}

# Print the spread at SS, from the top's registers and the slices' chain ends, and the worst slacks
proc reading {tag} {
  # Bring the arrivals up to date before they are read from the vertices
  sta::worst_slack_cmd max
  set low inf
  set high -inf
  foreach pin $::top_registers {
    set time [arrival $pin]
    if {$time eq ""} continue
    if {$time < $low} { set low $time; set low_pin $pin }
    if {$time > $high} { set high $time; set high_pin $pin }
  }
  if {$high < $low} {
    error "no core_clk arrival found at the top's registers"
  }
  puts [format "Clock trim %s: top registers at SS from %.1f (%s) to %.1f ps (%s)" $tag $low $low_pin $high $high_pin]
  lassign $::slice_register_offsets first last
  set all_low $low
  set all_high $high
  foreach {inst driver} $::chain_ends {
    set time [arrival $driver]
    puts [format "Clock trim %s: %s chain end %.1f ps, registers about %.1f to %.1f ps" $tag $inst $time \
      [expr {$time + $first}] [expr {$time + $last}]]
    set all_low [expr {min($all_low, $time + $first)}]
    set all_high [expr {max($all_high, $time + $last)}]
  }
  puts [format "Clock trim %s: spread over every core register about %.1f ps" $tag [expr {$all_high - $all_low}]]
  set slacks {}
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "Clock trim %s at %s: setup worst %.1f ps, hold worst %.1f ps" $tag $corner $setup $hold]
    lappend slacks $setup $hold
  }
  return $slacks
}

reading before

# Swap each cell to its master of the same shapes
set edits {}
foreach {pattern name count} $clock_trim_swaps {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set matched [lsort [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {[llength $matched] != $count} {
    error "$pattern matches [llength $matched] instances, not $count"
  }
  foreach inst_name $matched {
    set inst [$block findInst $inst_name]
    if {[pin_shapes [$inst getMaster]] ne [pin_shapes $master]} {
      error "$inst_name: [[$inst getMaster] getName] and $name differ in shapes"
    }
    lappend edits "$inst_name [[$inst getMaster] getName] $name"
    replace_cell $inst_name $name
  }
}
puts "Clock trim: [llength $edits] flavour swaps"

set slacks [reading after]
foreach slack $slacks {
  if {$slack < 0} {
    error "the clock trim leaves a slack of [format %.1f $slack] ps"
  }
}
set channel [open $out/6_4_fix.clock_trim.txt w]
puts $channel [join $edits \n]
close $channel
write_db $out/6_4_fix.odb
