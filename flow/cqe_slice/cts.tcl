# Slice clock tree

# The slice builds its own tree
# The tree builder took the 170 clock gates as macro sinks, grouped them up to 70 um apart, balanced
# the free registers and the gated branches with chains of delay buffers and gave every gate a
# two-level tree of its own: 153 to 424 ps at SS on the routed eighth run. Here every register is
# exactly one gate below a root, a middle and a leaf level. Gates are split into clusters of their
# registers and sized to them, and free registers and memories get a buffer in the gate's place.
# A memory's buffer stands at the mouth of the channel beside it and drives the clock pin at the
# channel's far end. Placed beside the pin, it pulled the middle levels 40 um up the channels, and
# after global route one middle took 136 ps.
set clock_gate_sinks 24
set clock_gate_span 32.0
set leaf_sinks 10
set leaf_span 30.0
set middle_sinks 10
set middle_span 70.0
set leaf_buffer BUFx16f_ASAP7_75t_SL
set middle_buffer BUFx16f_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
set free_register_buffer BUFx4_ASAP7_75t_SL
set memory_buffer BUFx12_ASAP7_75t_SL

# Gate sizes by the number of registers behind the gate, smallest first
set clock_gate_sizes {
  4 ICGx2_ASAP7_75t_SL
  8 ICGx3_ASAP7_75t_SL
  14 ICGx4_ASAP7_75t_SL
  1000 ICGx5_ASAP7_75t_SL
}

# Split sinks at the median of the longer side until each part is small enough
# A sink is a list whose second and third elements are its x and y in database units.
proc sink_clusters {sinks count span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
  set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $count && max($x_span, $y_span) <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [sink_clusters [lrange $sorted $half end] $count $span]]
}

proc cluster_centre {cluster} {
  set count [llength $cluster]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double($count))}]
  return [list $x $y]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a clock buffer at a place and move the given input pins onto its output
proc drive_sinks {master name location iterms} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [$buffer findITerm A]
}

# Build the levels above a list of sinks, one cluster a buffer
proc build_level {sinks master prefix count span} {
  set dbu [$::block getDbUnitsPerMicron]
  set inputs {}
  set index 0
  foreach cluster [sink_clusters $sinks $count [expr {round($span * $dbu)}]] {
    set location [cluster_centre $cluster]
    set input [drive_sinks $master ${prefix}_$index $location [lmap sink $cluster {lindex $sink 0}]]
    lappend inputs [list $input {*}$location]
    incr index
  }
  puts "Clock tree: [llength $inputs] $prefix buffers ($master) over [llength $sinks] sinks"
  return $inputs
}

proc gate_master {count} {
  foreach {limit master} $::clock_gate_sizes {
    if {$count <= $limit} {
      return $master
    }
  }
}

proc build_clock_tree {memory_clock_pins} {
  global block clock_port
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set first_level {}

  # Split and size every clock gate
  set gates {}
  set free_registers {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free_registers [list $iterm {*}[pin_location $iterm]]
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[pin_location $iterm]]
      }
    }
    set clusters [sink_clusters $sinks $::clock_gate_sinks [expr {round($::clock_gate_span * $dbu)}]]
    regsub -all {[^A-Za-z0-9_]} [$gate getName] _ base
    set index 0
    foreach cluster $clusters {
      set master [[ord::get_db] findMaster [gate_master [llength $cluster]]]
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master ${base}_split_$index]
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq "GCLK" || [$iterm getNet] eq "NULL"} continue
          [$copy findITerm $name] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block ${base}_split_${index}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $net
        }
        incr copies
      }
      set location [cluster_centre $cluster]
      $copy setLocation {*}$location
      $copy setPlacementStatus PLACED
      lappend first_level [list [$copy findITerm CLK] {*}$location]
      incr index
    }
  }
  puts "Clock tree: [llength $gates] clock gates, $copies copies added"

  # Give free registers and memories a buffer in the gate's place
  set first_level [concat $first_level [build_level $free_registers $::free_register_buffer clock_free $::clock_gate_sinks $::clock_gate_span]]
  set memory_pins [dict create]
  foreach entry $memory_clock_pins {
    dict lappend memory_pins [[[lindex $entry 0] getInst] getName] [lindex $entry 0]
  }
  dict for {name iterms} $memory_pins {
    lassign [pin_location [lindex $iterms 0]] pin_x pin_y
    set memory_box [[[lindex $iterms 0] getInst] getBBox]
    set outward [expr {2 * $pin_x < [$memory_box xMin] + [$memory_box xMax] ? -1 : 1}]
    set offset [expr {round($::memory_clock_buffer_offset * $dbu)}]
    set location [list [expr {$pin_x + $outward * $offset}] [expr {[$memory_box yMin] - $offset}]]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    lappend first_level [list [drive_sinks $::memory_buffer ${base}_clock $location $iterms] {*}$location]
  }

  # Build leaves, middles and the root
  set leaves [build_level $first_level $::leaf_buffer clock_leaf $::leaf_sinks $::leaf_span]
  set middles [build_level $leaves $::middle_buffer clock_middle $::middle_sinks $::middle_span]
  set root [drive_sinks $::root_buffer clock_root [cluster_centre $middles] [lmap sink $middles {lindex $sink 0}]]
  $root connect $clock_net
  balance_clock_tree

  # Buffer the enables of the split gates
  # Each copy of a gate loads its enable again, and one enable now reached seven gates 77 um apart.
  repair_design {*}$::repair_design_options
  global_connect
  estimate_parasitics -placement
}

# Resize leaves whose registers arrive early or late
# The tree is balanced by construction only to within the spread of its loads: a gate with two
# registers is 20 ps quicker than one with 24. Each round moves every leaf whose registers' mean is
# more than clock_balance_tolerance ps from the mean over all registers one size down or up. Middles
# keep their size: a middle that this step had cut to BUFx8 on placement estimates drove its nine
# leaves at 58 ps of slew after global route, and its registers came 50 ps after the rest.
set clock_balance_tolerance 6.0
set clock_buffer_sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc balance_clock_tree {} {
  global block
  set corner [lindex $::corner_names 0]
  for {set round 0} {$round < 4} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Group register arrivals by their leaf
    set arrivals [dict create]
    set all {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival $::clock_port $corner]} continue
      set value [expr {[dict get $arrival $::clock_port $corner] * 1e12}]
      lappend all $value
      set gate [driver_of [[sta::sta_to_db_pin $pin] getNet]]
      set leaf [driver_of [input_net $gate]]
      if {![string match clock_leaf_* [$leaf getName]]} continue
      dict lappend arrivals [$leaf getName] $value
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set values [lsort -real $all]
    puts [format "Clock tree balance, round %d: %d registers, %.1f to %.1f ps, mean %.1f ps" $round \
      [llength $values] [lindex $values 0] [lindex $values end] $mean]

    # Resize the leaves
    set resized 0
    dict for {name values} $arrivals {
      set error [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {abs($error) <= $::clock_balance_tolerance} continue
      set inst [$block findInst $name]
      set size [lsearch $::clock_buffer_sizes [[$inst getMaster] getName]]
      set size [expr {$error < 0 ? $size - 1 : $size + 1}]
      if {$size < 0 || $size >= [llength $::clock_buffer_sizes]} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_buffer_sizes $size]]
      incr resized
    }
    if {!$resized} break
  }

  # Connect the new cells' supplies and estimate again on the final sizes
  # Repair refuses to start on parasitics that a later netlist change has invalidated.
  global_connect
  estimate_parasitics -placement
}
