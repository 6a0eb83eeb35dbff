# Report of the top's clock trunk on a routed database: each trunk net's routed length by layer,
# the delay of the buffer that drives it and the wire delay to each of its loads, at one corner
#
# Run in openroad with LEVEL (moire_cqe or moire_cqe_revb), OUT, CORNER, ODB, SPEF and REPORT set,
# for example through make report-clock-trunk. It measures and judges nothing: the insertion delay
# and skew checks judge the arrivals. It fails on a missing input, on a database without trunk nets,
# and on a trunk net without a routed wire or an arrival.

foreach name {ODB SPEF REPORT CORNER} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SPEF)] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}
source flow/open.tcl
set ::clock_tree_built 1
load_checkpoint $::env(ODB)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $corner_names 0]

# Rising arrival at a pin, in ps, from the latest path
proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no arrival at $pin_name"
  }
  return $value
}

# Routed length of a net by layer, in um, vias aside
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no routed wire"
  }
  set path [odb::dbWirePath]
  set shape_item [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape_item]} {
      set shape [odb::dbWirePathShape_shape_get $shape_item]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return $lengths
}

set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Clock trunk of $::env(ODB) with $::env(SPEF) at $corner, rising edge, latest arrivals in ps"
say [format "%-28s %-30s %8s %8s  %-36s %s" net driver arrival stage "routed um by layer" "wire delay to each load"]

# Trunk nets in the order of their driver's arrival
set rows {}
foreach net [$block getNets] {
  if {![string match clock_trunk_* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getName]
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  set input [arrival [[$driver findITerm A] getName]]
  set output [arrival [[$driver findITerm Y] getName]]
  set lengths [layer_lengths $net]
  set layers [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
  set wires [join [lmap load $loads {format "%s %.1f" [lindex [split $load /] 0] [expr {[arrival $load] - $output}]}] ", "]
  lappend rows [list $output [format "%-28s %-30s %8.1f %8.1f  %-36s %s" [$net getName] \
    "[$driver getName] ([[$driver getMaster] getName])" $output [expr {$output - $input}] $layers $wires]]
}
if {![llength $rows]} {
  error "no clock_trunk_ net in $::env(ODB)"
}
foreach row [lsort -real -index 0 $rows] {
  say [lindex $row 1]
}

# Arrival at the slices' clock pins and at the taps of the top's registers
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}}]] {
  say [format "slice clock pin %-14s %8.1f" $inst [arrival $inst/$clock_port]]
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[regexp {^clock_tap_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  say [format "tap %-26s %8.1f" $inst [arrival $inst/Y]]
}
close $report
