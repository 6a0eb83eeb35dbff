# Abstract views of the routed block

source flow/open.tcl
set view $::env(VIEW)
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
}

# Slew limit of every cell pin in the kit's Liberty, in ps
set library_max_transition 320

# Drop every driving cell from the constraints
# write_timing_model would count the clock port's driving cell into every arc of the view, and the
# view's tables take the input slew from the level above's own drivers, so none is kept.
set channel [open $sdc_files(func)]
set lines [split [read $channel] \n]
close $channel
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[regexp {\\\s*$} $line]} {
      error "$sdc_files(func) continues a set_driving_cell command on the next line, which this script cannot drop"
    }
    continue
  }
  lappend kept $line
}
set sdc $out/abstract_$view.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
load_checkpoint $out/6_final.odb $sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Stop on a driving cell that the constraints as read still give a port
write_sdc $out/abstract_$view.read.sdc
set channel [open $out/abstract_$view.read.sdc]
set driven [regexp -all -line -inline {^set_driving_cell .*$} [read $channel]]
close $channel
if {[llength $driven]} {
  error "the constraints of the view still set a driving cell: [lindex $driven 0]"
}

# Write the LEF with every occupied layer blocked
# The writer blocks each layer over the bounding box of its shapes, whose edges moved with the placement
# and routing: the north edge at 86.027, 85.907 and 86.003 um on three slice runs, and the west edge at
# 1.08 and 1.075 um on two. A level above keeps the master that it was placed with, so every edge of an
# obstruction that lies within two microns of the die's edge is taken to it, and the LEF changes only when
# the floorplan does. On a level with chip bus bands, the band layer is blocked only between the bands,
# which are left to the chip.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.raw
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend edges [expr {$value / double($dbu)}]
  }
  set bands {}
  if {[info exists chip_bus_layer]} {
    for {set left $chip_bus_offset} {$left < [lindex $edges 2]} {set left [expr {$left + $chip_bus_pitch}]} {
      lappend bands [list $left [expr {min($left + $chip_bus_width, [lindex $edges 2])}]]
    }
  }
  set channel [open $out/$design.lef.raw]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set layer ""
  set moved 0
  set band_rects 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> lead x0 y0 x1 y1]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] edge $edges index {0 1 2 3} {
        if {($index < 2 && $value < $edge) || ($index >= 2 && $value > $edge)} {
          error "an obstruction edge at $value um lies outside the die's edge at $edge um"
        }
        # Only an edge within two microns of the die's is a layer's bounding box
        if {abs($value - $edge) < 2.0} {
          set value $edge
        }
        lappend box $value
      }
      incr moved
      if {[llength $bands] && $layer eq $chip_bus_layer} {
        # Cut the bands out of the obstruction
        lassign $box left bottom right top
        foreach band $bands {
          lassign $band band_left band_right
          if {$band_left > $left} {
            lappend written [format "%s%.3f %.3f %.3f %.3f ;" $lead $left $bottom [expr {min($band_left, $right)}] $top]
            incr band_rects
          }
          set left [expr {max($left, $band_right)}]
          if {$left >= $right} break
        }
        if {$left < $right} {
          lappend written [format "%s%.3f %.3f %.3f %.3f ;" $lead $left $bottom $right $top]
          incr band_rects
        }
        continue
      }
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead {*}$box]
    }
    lappend written $line
  }
  if {$moved == 0} {
    error "no obstruction found in $out/$design.lef.raw"
  }
  if {[llength $bands] && $band_rects == 0} {
    error "no obstruction on $chip_bus_layer found in $out/$design.lef.raw"
  }
  set channel [open $out/$design.lef w]
  puts -nonewline $channel [join $written \n]
  close $channel
  file delete $out/$design.lef.raw
  puts "Abstract: $moved obstructions written with the die's edges [format {%.3f %.3f %.3f %.3f} {*}$edges] um"
  if {[llength $bands]} {
    puts "Abstract: $chip_bus_layer blocked in $band_rects pieces between [llength $bands] chip bus bands"
  }
  exit
}

# Check the input limit against the block's own input wires
# The view gives every input but the clock the limit below. At that slew on the pins, no cell behind
# them may see more than the library's limit.
set limited_inputs {}
if {[info exists view_input_max_transition]} {
  foreach port [all_inputs] {
    if {[get_name $port] ne $clock_port} {
      lappend limited_inputs $port
    }
  }
}
read_spef $out/6_final.spef
if {[llength $limited_inputs]} {
  set_input_transition $view_input_max_transition $limited_inputs
  set worst_pin ""
  set worst_slew 0.0
  foreach port $limited_inputs {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {$worst_pin eq ""} {
    error "no cell found behind the inputs"
  }
  puts [format "Abstract: at %.1f ps on the inputs, the worst cell input behind them sees %.1f ps (%s)" \
    $view_input_max_transition $worst_slew $worst_pin]
  if {$worst_slew > $library_max_transition} {
    error [format "%s sees %.1f ps, over the library's %.1f ps, with %.1f ps on the inputs" \
      $worst_pin $worst_slew $library_max_transition $view_input_max_transition]
  }

  # Take a sharp edge on the inputs again for the view's arcs
  set_input_transition 0 $limited_inputs
}

# Write the Liberty of this session's one corner
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib.raw

# Give every limited input its max_transition
set channel [open $out/${design}_$view.lib.raw]
set lines [split [read $channel] \n]
close $channel
set names {}
foreach port $limited_inputs {
  dict set names [get_name $port] 1
}
set written {}
set limited 0
foreach line $lines {
  lappend written $line
  if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> indent name] && [dict exists $names $name]} {
    lappend written "$indent  max_transition : [format %.1f $view_input_max_transition];"
    incr limited
  }
}
if {$limited != [llength $limited_inputs]} {
  error "$limited of the [llength $limited_inputs] limited inputs found in the written view"
}
set channel [open $out/${design}_$view.lib w]
puts -nonewline $channel [join $written \n]
close $channel
file delete $out/${design}_$view.lib.raw
if {$limited} {
  puts "Abstract: max_transition [format %.1f $view_input_max_transition] ps on $limited input pins"
}
