# Abstract views of the routed block

source flow/open.tcl
set view $::env(VIEW)

# Drop every driving cell from the constraints
# write_timing_model would count the clock port's driving cell into every arc of the view, and the
# view's tables take the input slew from the top's own drivers, so none is kept.
set channel [open $sdc_files(func)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell }]
if {![llength [lsearch -all -regexp $lines "^set_driving_cell .*get_ports $clock_port\\\]"]]} {
  error "$sdc_files(func) sets no driving cell on $clock_port on a line of its own"
}
if {[llength [lsearch -all -inline -regexp $kept {set_driving_cell}]]} {
  error "$sdc_files(func) sets a driving cell that this script cannot drop"
}
set sdc $out/abstract_$view.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
load_checkpoint $out/6_final.odb $sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Write the LEF with every occupied layer blocked
# The writer blocks each layer over the bounding box of its shapes, whose edges moved with the placement
# and routing: the north edge at 86.027, 85.907 and 86.003 um on three slice runs, and the west edge at
# 1.08 and 1.075 um on two. A level above keeps the master that it was placed with, so every edge of an
# obstruction that lies within two microns of the die's edge is taken to it, and the LEF changes only when
# the floorplan does.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.raw
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend edges [expr {$value / double($dbu)}]
  }
  set channel [open $out/$design.lef.raw]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set moved 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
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
        lappend box [format %.3f $value]
      }
      set line "$lead[join $box { }] ;"
      incr moved
    }
    lappend written $line
  }
  if {$moved == 0} {
    error "no obstruction found in $out/$design.lef.raw"
  }
  set channel [open $out/$design.lef w]
  puts -nonewline $channel [join $written \n]
  close $channel
  file delete $out/$design.lef.raw
  puts "Abstract: $moved obstructions written with the die's edges [format {%.3f %.3f %.3f %.3f} {*}$edges] um"
  exit
}

# Write the Liberty of this session's one corner
read_spef $out/6_final.spef
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
