# Flat timing verdict over its sessions

proc usage {} {
  puts stderr "usage: tclsh check_flat_timing_report.tcl RESULT SESSION_SUMMARY..."
  exit 2
}
if {[llength $argv] < 2} usage
set result_file [lindex $argv 0]
set session_files [lrange $argv 1 end]
set limit 0.0

# Read each session's summary
set lines {}
set failures {}
set worst ""
set estimates 0
set slew_over 0
foreach file $session_files {
  set session [file rootname [file tail $file]]
  if {![file readable $file]} {
    lappend failures "session $session did not finish, see [file rootname $file].log"
    continue
  }
  set channel [open $file]
  set values [dict create]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^(\S+) ?(.*)$} $line -> key value]} {
      dict set values $key $value
    } elseif {$line ne ""} {
      lappend failures "session $session has a line that cannot be read in $file, line $number"
    }
  }
  close $channel
  set keys {setup_wns setup_tns setup_violations setup_endpoint hold_wns hold_tns hold_violations hold_endpoint parasitics
    slew_violations slew_worst_pin slew_worst_value}
  if {[dict exists $values parasitics] && [dict get $values parasitics] ne "none"} {
    lappend keys unannotated_drivers unannotated_loaded_drivers partly_annotated_drivers spef_warnings
  }
  set complete 1
  foreach key $keys {
    if {![dict exists $values $key]} {
      lappend failures "session $session has no $key in $file"
      set complete 0
    }
  }
  foreach {pattern class} {*_wns double *_tns double *_violations integer *_drivers integer spef_warnings integer} {
    foreach key [dict keys $values $pattern] {
      if {![string is $class -strict [dict get $values $key]]} {
        lappend failures "session $session has no number for $key in $file"
        set complete 0
      }
    }
  }
  if {!$complete} continue

  # Refuse parasitics that the reader only partly understood, or that miss a loaded net
  if {[dict get $values parasitics] ne "none"} {
    if {[dict get $values spef_warnings] != 0} {
      lappend failures "session $session had [dict get $values spef_warnings] warnings while reading parasitics, see [file rootname $file].log"
    }
    foreach {key what} {unannotated_loaded_drivers "drivers with loads but without parasitics" \
        partly_annotated_drivers "partly annotated drivers"} {
      if {[dict get $values $key] != 0} {
        lappend failures "session $session has [dict get $values $key] $what, see [file rootname $file].log"
      }
    }
  }

  # Judge setup and hold, and keep the worst slack for the figure
  set parasitics [dict get $values parasitics]
  if {$parasitics ne "extracted"} {
    incr estimates
  }
  lappend lines [format "%-10s setup %9s ps (TNS %11s ps, %6d failing)   hold %9s ps (TNS %11s ps, %6d failing)   parasitics %s" \
    $session [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values setup_violations] \
    [dict get $values hold_wns] [dict get $values hold_tns] [dict get $values hold_violations] $parasitics]
  set over [dict get $values slew_violations]
  set slew_over [expr {max($slew_over, $over)}]
  lappend lines [format "%-10s slew: %d pins over their transition limit, worst %s ps at %s" $session $over \
    [dict get $values slew_worst_value] [dict get $values slew_worst_pin]]
  if {$over > 0} {
    lappend failures [format "slew fails in %s: %d pins over their transition limit, worst %s ps at %s" $session $over \
      [dict get $values slew_worst_value] [dict get $values slew_worst_pin]]
  }
  foreach check {setup hold} {
    set slack [dict get $values ${check}_wns]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $limit} {
      lappend failures [format "%s fails in %s: worst %s ps at %s, %s endpoints" $check $session $slack \
        [dict get $values ${check}_endpoint] [dict get $values ${check}_violations]]
    }
    if {[dict exists $values ${check}_inside_wns]} {
      set inside [dict get $values ${check}_inside_wns]
      set line [format "%-10s %s inside the slices: worst %s ps at %s from %s" $session $check $inside \
        [dict get $values ${check}_inside_endpoint] [dict get $values ${check}_inside_startpoint]]
      lappend lines $line
      if {$inside < $limit} {
        lappend failures "$check fails inside the slices in $session: worst $inside ps at [dict get $values ${check}_inside_endpoint] from [dict get $values ${check}_inside_startpoint]"
      }
    }
    if {[dict exists $values ${check}_boundary_wns]} {
      lappend lines [format "%-10s %s through the slice ports: worst %s ps at %s" $session $check \
        [dict get $values ${check}_boundary_wns] [dict get $values ${check}_boundary_endpoint]]
    }
  }
}

# Write the result and the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set figure [expr {$worst eq "" ? "none" : $worst}]
set check_line "CHECK flat-timing $verdict $figure ps (limit $limit ps), $slew_over pins over their slew limit (limit 0)"
file mkdir [file dirname $result_file]
set channel [open $result_file w]
foreach line $lines {
  puts $channel $line
}
foreach failure $failures {
  puts $channel $failure
  puts $failure
}
if {$estimates} {
  set note "$estimates of [llength $session_files] sessions ran without extracted parasitics, so their slack is an estimate"
  puts $channel $note
  puts $note
}
puts $channel $check_line
close $channel
puts $check_line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
