# Parasitics stitched across the slice boundary

# OpenSTA annotates a net from the SPEF of the driver's own level only, so a net that crosses a slice
# pin loses the wire on the far side and the delay up to the pin. This writes each such net once, in the
# top's scope, with the slice's part joined at the pin, and the slice's other nets into a file of their own
# that flat timing reads under every instance.

proc usage {} {
  puts stderr "usage: tclsh check_flat_timing_stitch.tcl TOP_SPEF SLICE_SPEF STITCHED_TOP_SPEF INNER_SLICE_SPEF"
  exit 2
}
if {[llength $argv] != 4} usage
lassign $argv top_file slice_file stitched_file inner_file

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach file [list $top_file $slice_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Expand the name map's indices in one line
proc expand {line map} {
  if {![dict size $map] || [string first * $line] < 0} {
    return $line
  }
  set words {}
  foreach word [split $line " "] {
    if {[regexp {^\*([0-9]+)(.*)$} $word -> index rest] && [dict exists $map $index]} {
      set word [dict get $map $index]$rest
    }
    lappend words $word
  }
  return [join $words " "]
}

# Read one net: its first line, then its sections up to *END
proc read_net {channel first map} {
  set net [dict create head $first conn {} cap {} res {}]
  set section ""
  while {[gets $channel line] >= 0} {
    set trimmed [string trim $line]
    switch -glob -- $trimmed {
      "\*END*" { return $net }
      "\*CONN*" { set section conn }
      "\*CAP*" { set section cap }
      "\*RES*" { set section res }
      "\*INDUC*" { set section induc }
      "" {}
      default {
        if {$section in {conn cap res}} {
          dict lappend net $section [expand $trimmed $map]
        } elseif {$section ne "induc"} {
          fail "cannot read this line of net [lindex $first 1]: $trimmed"
        }
      }
    }
  }
  fail "net [lindex $first 1] has no *END"
}

proc write_net {channel net} {
  puts $channel [dict get $net head]
  puts $channel "*CONN"
  foreach line [dict get $net conn] { puts $channel $line }
  puts $channel "*CAP"
  foreach line [dict get $net cap] { puts $channel $line }
  puts $channel "*RES"
  foreach line [dict get $net res] { puts $channel $line }
  puts $channel "*END\n"
}

# Copy a file's header and read its name map
proc read_header {channel output} {
  set map {}
  set in_map 0
  while {[gets $channel line] >= 0} {
    if {[string match "\*D_NET *" $line] || [string match "\*R_NET *" $line]} {
      return [list $map $line]
    }
    if {[string match "\*NAME_MAP*" $line]} {
      set in_map 1
    } elseif {[string match "\*PORTS*" $line] || [string match "\*POWER_NETS*" $line] || [string match "\*GROUND_NETS*" $line]} {
      set in_map 0
    } elseif {$in_map && [regexp {^\*([0-9]+)\s+(\S+)} $line -> index name]} {
      dict set map $index $name
    }
    if {$output ne ""} {
      puts $output $line
    }
  }
  return [list $map ""]
}

# Split the slice's nets into those that reach a port and the rest
set input [open $slice_file]
set inner [open $inner_file.part w]
lassign [read_header $input $inner] slice_map line
if {$line eq ""} {
  fail "$slice_file holds no net"
}
set boundary {}
set inner_count 0
while {$line ne ""} {
  if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name capacitance]} {
    set net [read_net $input $line $slice_map]
    set ports {}
    foreach conn [dict get $net conn] {
      if {[regexp {^\*P\s+(\S+)} $conn -> port]} {
        lappend ports $port
      }
    }
    if {[llength $ports] == 1} {
      dict set net name [expand $name $slice_map]
      dict set net capacitance $capacitance
      dict set boundary [lindex $ports 0] $net
    } else {
      write_net $inner $net
      incr inner_count
    }
  }
  set line ""
  while {[gets $input next] >= 0} {
    if {[string match "\*D_NET *" $next]} {
      set line $next
      break
    }
  }
}
close $input
close $inner
file rename -force $inner_file.part $inner_file
puts "Slice: [dict size $boundary] nets reach a port, $inner_count stay inside"

# Join a slice's part of a net at its pin
# Every node of the slice's part is renamed to a new node of the top's net, and the pin becomes one of them.
proc join_slice {net instance port slice_net next_node} {
  set top_name [dict get $net name]
  set slice_name [dict get $slice_net name]
  set junction "$top_name:$next_node"
  incr next_node
  set renamed [dict create $port $junction]
  set pin "$instance:$port"

  set rename {{node renamed_var next_var top_name slice_name instance} {
    upvar $renamed_var renamed $next_var next
    if {[dict exists $renamed $node]} {
      return [dict get $renamed $node]
    }
    if {[string first "$slice_name:" $node] == 0} {
      dict set renamed $node "$top_name:$next"
      incr next
      return [dict get $renamed $node]
    }
    # Name another port of the slice as the instance's pin, since a bare name would read as a top port
    if {[string first : $node] < 0} {
      return "$instance:$node"
    }
    return "$instance/$node"
  }}

  set conns {}
  foreach conn [dict get $net conn] {
    if {[lindex [regexp -all -inline {\S+} $conn] 1] ne $pin} {
      lappend conns $conn
    }
  }
  foreach conn [dict get $slice_net conn] {
    if {[regexp {^\*I\s+(\S+)\s+(.*)$} $conn -> node rest]} {
      lappend conns "*I $instance/$node $rest"
    }
  }
  dict set net conn $conns

  set caps [dict get $net cap]
  set count [llength $caps]
  set caps [lmap cap $caps {string map [list " $pin " " $junction "] "$cap "}]
  foreach cap [dict get $slice_net cap] {
    set fields [regexp -all -inline {\S+} $cap]
    set nodes [lrange $fields 1 end-1]
    set nodes [lmap node $nodes {apply $rename $node renamed next_node $top_name $slice_name $instance}]
    lappend caps "[incr count] [join $nodes " "] [lindex $fields end]"
  }
  dict set net cap [lmap cap $caps {string trim $cap}]

  set resistors [lmap resistor [dict get $net res] {string trim [string map [list " $pin " " $junction "] "$resistor "]}]
  set count [llength $resistors]
  foreach resistor [dict get $slice_net res] {
    set fields [regexp -all -inline {\S+} $resistor]
    set nodes [lmap node [lrange $fields 1 2] {apply $rename $node renamed next_node $top_name $slice_name $instance}]
    lappend resistors "[incr count] [join $nodes " "] [lindex $fields end]"
  }
  dict set net res $resistors
  dict set net total [expr {[dict get $net total] + [dict get $slice_net capacitance]}]
  return [list $net $next_node]
}

# Copy the top's nets, joining each net that reaches a slice pin with the slice's part
set input [open $top_file]
set output [open $stitched_file.part w]
lassign [read_header $input $output] top_map line
if {$line eq ""} {
  fail "$top_file holds no net"
}
puts $output "// Top nets with the slice nets joined at their pins, from $top_file and $slice_file\n"
set joined 0
set open_pins 0
while {$line ne ""} {
  if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name capacitance]} {
    set net [read_net $input $line $top_map]
    set pins {}
    foreach conn [dict get $net conn] {
      if {[regexp {^\*I\s+(u_slice_[0-9]+):(\S+)} $conn -> instance port]} {
        lappend pins $instance $port
      }
    }
    if {[llength $pins]} {
      set name [expand $name $top_map]
      dict set net name $name
      dict set net total $capacitance
      set next_node 1000000
      foreach {instance port} $pins {
        if {![dict exists $boundary $port]} {
          incr open_pins
          continue
        }
        lassign [join_slice $net $instance $port [dict get $boundary $port] $next_node] net next_node
        incr joined
      }
      dict set net head "*D_NET $name [format %g [dict get $net total]]"
    }
    write_net $output $net
  }
  set line ""
  while {[gets $input next] >= 0} {
    if {[string match "\*D_NET *" $next]} {
      set line $next
      break
    }
  }
}
close $input
close $output
file rename -force $stitched_file.part $stitched_file
puts "Top: joined $joined slice pins, $open_pins slice pins have no net inside the slice"
