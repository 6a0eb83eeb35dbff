# Flat timing session of the top with its slices

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc progress {message} {
  set memory ""
  if {![catch {open /proc/self/status} channel]} {
    regexp {VmRSS:\s+([0-9]+)} [read $channel] -> kilobytes
    close $channel
    set memory [format ", %.1f GB" [expr {$kilobytes / 1048576.0}]]
  }
  puts "$message ([expr {[clock seconds] - $::started}] s$memory)"
}

# Read the session's inputs
foreach name {FLAT_CORNER FLAT_MODE FLAT_OUT FLAT_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set session ${mode}_$corner
set parasitics [expr {$::env(TOP_SPEF) eq "" && $::env(SLICE_SPEF) eq "" ? "none" : "extracted"}]
if {$parasitics eq "none"} {
  set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
} else {
  set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF)]
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Take a file that its writer marked as a placement estimate for one
foreach file [lrange $inputs 2 end] {
  set channel [open $file]
  set first [gets $channel]
  close $channel
  if {[string match "*estimated from placement*" $first]} {
    set parasitics estimated
  }
}
set sdc $::env(FLAT_SDC)
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
file mkdir $out
file delete $out/$session.arrivals.tsv
puts "Flat timing in $mode mode at $corner"
set started [clock seconds]
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

# Read the corner's Liberty and the memories' typical view
source flow/platform.tcl
suppress_msg 1212
foreach file [concat [corner_libraries [string toupper $corner]] $macro_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  read_liberty $file
}

# Link both netlists, the slice module under each of the eight instances
# Tap and end cap cells have no timing view and stay black boxes.
suppress_msg 198
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design moire_cqe]} {
  fail "moire_cqe does not link"
}
set slices [get_cells -quiet u_slice_*]
if {[llength $slices] != 8} {
  fail "found [llength $slices] slice instances, not 8"
}
foreach slice $slices {
  set name [get_full_name $slice]
  set leaves [llength [get_cells -quiet $name/*]]
  if {$leaves < 1000} {
    fail "$name holds $leaves cells, so the slice netlist is not linked under it"
  }
}
progress "Linked [llength [get_cells -hierarchical *]] instances"

# Read one SPEF and count the reader's warnings
# A node that the reader cannot find is skipped with a warning only, and a resistor on it is lost,
# so the verdict fails on any such warning.
set spef_warnings 0
proc read_parasitics {args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    fail "read_spef $args: $message"
  }
  incr ::spef_warnings [regexp -all -line {^(Warning|Error)} $messages]
}

# Read the top's parasitics, then the slice's under each instance
if {$parasitics ne "none"} {
  read_parasitics $::env(TOP_SPEF)
  foreach slice [get_cells u_slice_*] {
    read_parasitics -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  progress "Read parasitics with $spef_warnings warnings"
} else {
  puts "No parasitics: pin capacitance only, wires count as zero"
}

# Read the mode's constraints as the flow does once the tree is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
progress "Read $sdc"

# Derate the memories inside the slices by 10%
# The top's constraints widen the derate on the slice instances for their abstract view, which
# reaches no cell of a linked netlist. Here only the memories have a typical view alone.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Read the top's parasitics again, since the constraints set loads on its ports
if {$parasitics ne "none"} {
  read_parasitics $::env(TOP_SPEF)
}
progress "Read constraints"

# Count the drivers whose nets have no parasitics, and those of them with loads
# A driver without loads (an unread input, a tree's dummy load, an unused memory output) needs no
# parasitics. One with loads would be timed without its wire, and the verdict fails on it.
proc loads {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

if {$parasitics ne "none"} {
  report_parasitic_annotation -report_unannotated > $out/$session.annotation.rpt
  set channel [open $out/$session.annotation.rpt]
  set annotation [read $channel]
  close $channel
  set unannotated none
  set partial none
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
  regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} break
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [loads $pin]} {
      lappend loaded $name
    }
  }
  puts "Drivers without parasitics: $unannotated, [llength $loaded] of them with loads; partly annotated: $partial"
  foreach name [lrange $loaded 0 9] {
    puts "  without parasitics but with loads: $name"
  }
}

# Worst and total slack of each check, and the worst endpoint
set summary [open $out/$session.txt w]
puts $summary "session $session"
puts $summary "top_netlist $::env(TOP_NETLIST)"
puts $summary "slice_netlist $::env(SLICE_NETLIST)"
puts $summary "top_spef $::env(TOP_SPEF)"
puts $summary "slice_spef $::env(SLICE_SPEF)"
puts $summary "parasitics $parasitics"
if {$parasitics ne "none"} {
  puts $summary "unannotated_drivers $unannotated"
  puts $summary "unannotated_loaded_drivers [llength $loaded]"
  puts $summary "partly_annotated_drivers $partial"
  puts $summary "spef_warnings $spef_warnings"
}
set slice_clock_pins {}
set slice_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_slice_* [get_full_name $pin]]} {
    lappend slice_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match u_slice_* [get_full_name $pin]]} {
    lappend slice_data_pins $pin
  }
}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  set endpoint none
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set endpoint [get_full_name [[lindex $ends 0] pin]]
  }
  progress "Found the worst $check endpoint"
  puts $summary "${check}_wns [ps $worst]"
  puts $summary "${check}_tns [ps $total]"
  puts $summary "${check}_violations $count"
  puts $summary "${check}_endpoint $endpoint"
  puts [format "%s at %s in %s: worst %s ps, total %s ps, %d endpoints failing, worst at %s" \
    $check $corner $mode [ps $worst] [ps $total] $count $endpoint]

  # Time the paths through the slice boundary apart
  set boundary [get_pins -quiet u_slice_*/* -filter "name != core_clk"]
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts $summary "${check}_boundary_wns [ps [$end slack]]"
    puts $summary "${check}_boundary_endpoint [get_full_name [$end pin]]"
  }
  progress "Timed the $check paths through the slice ports"

  # Time the paths inside the slices apart, which sign-off times on each slice alone
  set ends [find_timing_paths -path_delay $side -from $slice_clock_pins -to $slice_data_pins -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts $summary "${check}_inside_wns [ps [$end slack]]"
    puts $summary "${check}_inside_endpoint [get_full_name [$end pin]]"
    puts $summary "${check}_inside_startpoint [get_full_name [[[$end path] start_path] pin]]"
  }
  progress "Timed the $check paths inside the slices"

  report_checks -path_delay $side -group_path_count 20 -format end > $out/$session.$check.rpt
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $out/$session.$check.rpt
}
progress "Wrote the $mode reports"

# Count the pins over their transition limit
# The slices' views carry no limit on their input pins, so only a flat session sees the slew that
# the top's wires give the cells behind those pins.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set slew_count 0
set slew_worst none
set slew_pin none
foreach line [split $violators \n] {
  if {[string first (VIOLATED) $line] < 0} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
    fail "a line of the slew violators' report cannot be read: $line"
  }
  incr slew_count
  if {$slew_worst eq "none" || $slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin $pin
  }
}
puts $summary "slew_violations $slew_count"
puts $summary "slew_worst_pin $slew_pin"
puts $summary "slew_worst_value $slew_worst"
puts "slew at $corner in $mode: $slew_count pins over their limit, worst $slew_worst at $slew_pin"

# Write the core_clk arrival at every register and memory clock pin, and where the clock enters each slice
# The arrival is taken midway between the early and late times, which takes the derate out.
if {$mode eq "func"} {
  set arrivals [open $out/$session.arrivals.tsv.part w]
  puts $arrivals "# parasitics $parasitics"
  puts $arrivals "# kind\tlevel\tpin\tearly_ps\tlate_ps"
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set level top
    regexp {^(u_slice_[0-9]+)/} $name -> level
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $arrivals [format "register\t%s\t%s\t%.2f\t%.2f" $level $name $early $late]
    set levels($name) $level
    set middle($name) [expr {($early + $late) / 2}]
    lappend clock_pins([get_full_name [$pin instance]]) $name
    incr count
  }

  # The entry of a slice is the earliest leaf pin on the net behind its core_clk pin
  foreach slice [get_cells u_slice_*] {
    set name [get_full_name $slice]
    set entry ""
    foreach pin [get_pins -quiet -of_objects [get_nets $name/core_clk] -filter "direction == input"] {
      set pin_name [get_full_name $pin]
      if {[get_property $pin is_hierarchical] || ![string match $name/* $pin_name]} continue
      set early [get_property $pin arrival_min_rise]
      if {$entry eq "" || $early < [lindex $entry 1]} {
        set entry [list $pin_name $early [get_property $pin arrival_max_rise]]
      }
    }
    if {$entry eq ""} {
      fail "no cell inside $name takes core_clk from its pin"
    }
    puts $arrivals [format "entry\t%s\t%s\t%.2f\t%.2f" $name {*}$entry]
  }
  progress "Wrote $count register clock arrivals"

  # Find the skew of each launching and capturing pair, from the latest arrival at every register input
  set worst {}
  set pairs 0
  foreach pin [all_registers -clock core_clk -data_pins] {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} continue
    set launch_instance [get_full_name [[[$path start_path] pin] instance]]
    set capture_instance [get_full_name [$pin instance]]
    if {![info exists clock_pins($launch_instance)] || ![info exists clock_pins($capture_instance)]} continue
    set launch [lindex $clock_pins($launch_instance) 0]
    set capture [lindex $clock_pins($capture_instance) 0]
    set launch_level $levels($launch)
    set capture_level $levels($capture)
    if {$launch_level eq $capture_level} {
      set class [expr {$launch_level eq "top" ? "top" : "slice"}]
    } else {
      set class between
    }
    set skew [expr {abs($middle($launch) - $middle($capture))}]
    if {![dict exists $worst $class] || $skew > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $skew $launch $capture]
    }
    incr pairs
  }
  puts $arrivals "# kind\tclass\tlaunch\tcapture\tskew_ps"
  dict for {class entry} $worst {
    lassign $entry skew launch capture
    puts $arrivals [format "pair\t%s\t%s\t%s\t%.2f" $class $launch $capture $skew]
  }
  close $arrivals
  file rename -force $out/$session.arrivals.tsv.part $out/$session.arrivals.tsv
  puts $summary "arrivals $out/$session.arrivals.tsv"
  progress "Measured the skew of $pairs register pairs"
}

close $summary
progress "Session done"
