# Top level slice clocks

# Cluster clock gates locally
# The builder treats the clock gates as macro sinks and by default groups up to four of them within
# 340 um, so one leaf wire crossed half the spine. Groups of eight within 40 um took the mean arrival
# at the top's registers from 696 to 653 ps at SS and 169 delay buffers to 123 after the tree.
set_cts_config -macro_clustering_max_diameter 40 -macro_clustering_size 8

# Take the slice clock pins off before the tree is built
# The tree builder balances a macro pin against the registers with the largest insertion delay in
# its Liberty, about 60 ps more than the mean arrival at the slice's registers, and it puts the
# slices on the same tree as the clock gates. The pins are hung on the finished tree instead, at the
# point that clocks each slice's registers with the top's registers.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set iterm [$inst findITerm $clock_port]
  lappend slice_clock_pins $iterm
  $iterm disconnect
}
puts "Took [llength $slice_clock_pins] slice clock pins off the clock"

# Split each clock gate whose registers spread wide into one gate per cluster of them
# Synthesis gives one gate to each enable, and the top's units spread some enables over the die:
# after placement, 13 gates reached registers more than 100 um apart in x, up to 464 um for the
# notification output gate. The tree builder balances every gated branch against the deepest one, so
# one wide gate made the whole tree late. Each cluster, split at the median of its longer side until
# it spans at most clock_gate_span um each way, gets a copy of the gate at its centre, with the same
# clock, enable and test enable.
proc sink_clusters {sinks span} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
  set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {max($x_span, $y_span) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [sink_clusters [lrange $sorted $half end] $span]]
}

proc split_clock_gates {span_um} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match $::clock_gate_split_exclude [$inst getName]]} {
      lappend gates $inst
    }
  }
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} continue
    set clusters [sink_clusters $sinks $span]
    if {[llength $clusters] < 2} continue

    # The gate keeps the cluster nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set nearest_distance inf
    set index 0
    foreach cluster $clusters {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
      set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    regsub -all {[^A-Za-z0-9_]} [$gate getName] _ base
    set index 0
    set copy 0
    foreach cluster $clusters {
      if {$index == $nearest} {
        incr index
        continue
      }
      incr index
      incr copy
      set cx [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
      set clone [odb::dbInst_create $block [$gate getMaster] ${base}_split_$copy]
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "GCLK" || [$iterm getNet] eq "NULL"} continue
        [$clone findITerm $name] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block ${base}_split_${copy}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr added
    }

    # Move the gate to the cluster that it keeps
    # Left where placement put it, between its enable and all of its registers, the gate drove its own
    # cluster over a long wire. A gate that the floorplan fixed stays.
    if {[$gate getPlacementStatus] eq "PLACED"} {
      set kept [lindex $clusters $nearest]
      set cx [expr {round([tcl::mathop::+ {*}[lmap sink $kept {lindex $sink 1}]] / double([llength $kept]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap sink $kept {lindex $sink 2}]] / double([llength $kept]))}]
      $gate setLocation $cx $cy
    }
    puts [format "Clock gate %s split into %d, its registers spanning more than %.0f um" [$gate getName] [llength $clusters] $span_um]
  }
  puts "Added $added clock gate copies"
  global_connect
  detailed_placement
}
split_clock_gates $clock_gate_span

# Read the slice's insertion delay, midway between its shortest and longest clock tree path
# The rising edge is the active one.
proc slice_insertion_delay {} {
  set file [lsearch -inline -glob $::libraries([lindex $::corner_names 0]) "*/${::slice_master}_*.lib"]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$file has no $type on its clock pin"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Clock arrival at a pin in the first corner, in ps, or nothing where the clock does not reach
proc clock_arrival {pin_name} {
  set corner [lindex $::corner_names 0]
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $arrival $::clock_port $corner]} {
    return ""
  }
  return [expr {[dict get $arrival $::clock_port $corner] * 1e12}]
}

# List the buffers of the ungated tree with their arrival and place
proc tree_buffers {} {
  set found {}
  set pending [list [[$::block findBTerm $::clock_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net eq "NULL" || [string match slice_clock_* [$inst getName]]} continue
      lappend pending $output_net
      set arrival [clock_arrival [$inst getName]/Y]
      if {$arrival eq ""} continue
      lassign [$inst getLocation] x y
      lappend found [list $inst $arrival $x $y]
    }
  }
  return $found
}

set slice_chain_buffer BUFx4_ASAP7_75t_L
set slice_chain_repeater_distance 80

# Build or rebuild a slice's clock chain: one buffer beside the tree buffer that feeds it, and
# stages buffers beside the slice pin, the last of which drives the pin
# The stages between the two ends only add delay. They are small buffers of the tree's family, so that
# they track it across corners, and they are spread over several rows into the spine: a chain of 13
# BUFx12 in one row beside the pin of the first routed top gave 6.3% of VSS drop there. A source far
# from the pin drives it through BUFx12 repeaters along the way, since one 239 um wire left two
# slices 40 to 60 ps late.
proc build_chain {name iterm source stages} {
  global block clock_root_buffer slice_chain_buffer
  foreach inst [$block getInsts] {
    if {[string match slice_clock_${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match slice_clock_${name}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set end_master [[ord::get_db] findMaster $clock_root_buffer]
  set delay_master [[ord::get_db] findMaster $slice_chain_buffer]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$block getDieArea]
  set inward [expr {2 * $pin_y > [$die yMin] + [$die yMax] ? -1 : 1}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [$source getLocation] source_x source_y
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {(abs($pin_x - $source_x) + abs($pin_y - $source_y)) / double($dbu)}]
  set repeaters [expr {int($distance / $::slice_chain_repeater_distance)}]
  incr stages $repeaters
  set net [[$source findITerm Y] getNet]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == 0 || $stage == $stages || $stage <= $repeaters ? $end_master : $delay_master}]
    set buffer [odb::dbInst_create $block $master slice_clock_${name}_$stage]
    if {$stage == 0} {
      $buffer setLocation $source_x $source_y
    } elseif {$stage <= $repeaters} {
      set fraction [expr {double($stage) / ($repeaters + 1)}]
      $buffer setLocation [expr {round($source_x + $fraction * ($pin_x - $source_x))}] [expr {round($source_y + $fraction * ($pin_y - $source_y))}]
    } elseif {$stage == $stages} {
      $buffer setLocation $pin_x $pin_y
    } else {
      set row [expr {2 + 3 * ($stage % 4)}]
      set column [expr {$stage / 4 - $stages / 8}]
      $buffer setLocation [expr {$pin_x + $column * 3 * $row_height}] [expr {$pin_y + $inward * $row * $row_height}]
    }
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block slice_clock_${name}_${stage}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net
    set net $output_net
  }
  $iterm connect $net
}

# Hang each slice on the tree so that it arrives one slice insertion delay before the top's registers
# The target is the mean arrival at the top's registers less the slice's insertion delay. Each slice
# takes a tree buffer near its pin that is early enough, and a chain whose length is then corrected
# by what was measured, one buffer at a time, until the pin is within half a buffer of the target.
proc hang_slices {args} {
  trace remove execution clock_tree_synthesis leave hang_slices
  global block slice_clock_pins clock_port
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set corner [lindex $::corner_names 0]
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock_port] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set insertion [slice_insertion_delay]
  set target [expr {$register_mean - $insertion}]
  puts [format "Slice clocks: top registers at %.1f ps mean, slice insertion %.1f ps, slice pins wanted at %.1f ps" \
    $register_mean $insertion $target]

  # Choose the source, trading distance against chain length at about 2 ps per um
  set candidates [tree_buffers]
  set stage_delay 20.0
  set chains [dict create]
  foreach iterm $slice_clock_pins {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set best ""
    set best_cost inf
    set earliest ""
    set earliest_arrival inf
    foreach candidate $candidates {
      lassign $candidate inst arrival x y
      set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
      set repeaters [expr {int($distance / $::slice_chain_repeater_distance)}]
      set shortest [expr {$arrival + (2 + $repeaters) * $stage_delay + 0.3 * $distance}]
      if {$shortest < $earliest_arrival} {
        set earliest [list $inst $arrival $distance]
        set earliest_arrival $shortest
      }
      if {$shortest > $target} continue
      set cost [expr {$distance + 0.5 * ($target - $arrival)}]
      if {$cost < $best_cost} {
        set best [list $inst $arrival $distance]
        set best_cost $cost
      }
    }

    # Take the earliest source where none is early enough
    if {$best eq ""} {
      puts [format "Slice clocks: no tree buffer is early enough for %s, the earliest reaches its pin at about %.1f ps" $name $earliest_arrival]
      set best $earliest
    }
    lassign $best inst arrival distance
    set repeaters [expr {int($distance / $::slice_chain_repeater_distance)}]
    set stages [expr {max(1, round(($target - $arrival - 0.3 * $distance) / $stage_delay) - 1 - $repeaters)}]
    dict set chains $name [list $iterm $inst $arrival $distance $stages]
    build_chain $name $iterm $inst $stages
  }

  # Correct each chain by the measured error
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changed 0
    dict for {name chain} $chains {
      lassign $chain iterm inst arrival distance stages
      set pin_arrival [clock_arrival $name/$clock_port]
      puts [format "Slice clocks, round %d: %s from %s (%.1f ps, %.1f um away) through %d buffers, pin at %.1f ps" \
        $round $name [$inst getName] $arrival $distance [expr {$stages + 1}] $pin_arrival]
      set correction [expr {round(($target - $pin_arrival) / $stage_delay)}]
      if {$correction != 0 && $stages + $correction >= 1} {
        set stages [expr {$stages + $correction}]
        dict set chains $name [list $iterm $inst $arrival $distance $stages]
        build_chain $name $iterm $inst $stages
        set changed 1
      }
    }
    if {!$changed} break
  }

  delay_gated_clocks
  # Connect the new buffers' supplies and estimate again
  # Repair refuses to start on parasitics that a later netlist change has invalidated.
  global_connect
  estimate_parasitics -placement
}

# Clock the registers behind named clock gates later, through buffers beside them
# Each output net of a gate that matches a pattern of clock_gate_delays, copies included, gets a chain
# of that many BUFx4 stages at the centre of its registers, the last of them a BUFx12 that drives them.
# The bridge's echo registers capture a slice's register response, whose path from request_slice runs
# out to the slice and back and missed setup at SS by 79.1 ps on the second ECO's top. They launch only
# into reg_clk, on paths whose limit ignores clock latency, so their late clock costs no other path.
# The chain's last stage also ends the long wire on which the gate drove them straight (250.6 ps of
# clock slew at TT there).
proc delay_gated_clocks {} {
  global block clock_root_buffer slice_chain_buffer
  foreach {pattern stages} $::clock_gate_delays {
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {![llength $gates]} {
      error "clock_gate_delays: no instance matches $pattern"
    }
    foreach name $gates {
      set gate [$block findInst $name]
      set output [[$gate findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      set sinks {}
      set xs {}
      set ys {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $sinks]} continue
      set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      regsub -all {[^A-Za-z0-9_]} $name _ base
      set net $output
      for {set stage 0} {$stage < $stages} {incr stage} {
        set master [expr {$stage == $stages - 1 ? $clock_root_buffer : $slice_chain_buffer}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${base}_delay_$stage]
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${base}_delay_${stage}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      puts "Clock gate $name: [llength $sinks] registers behind $stages delay buffers"
    }
  }
}

# Hang the slices as soon as the tree builder returns
# The stage script sources this file once, before the builder, so the second half runs from a trace.
trace add execution clock_tree_synthesis leave hang_slices
