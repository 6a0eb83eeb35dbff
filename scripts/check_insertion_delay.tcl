# Core clock insertion delay through the hierarchy

proc usage {} {
  puts stderr "usage: tclsh check_insertion_delay.tcl ARRIVALS RESULT ?-total PS? ?-top PS? ?-slice PS?"
  exit 2
}
if {[llength $argv] < 2 || [llength $argv] % 2} usage
lassign $argv arrivals_file result_file
set limits [dict create total 300.0 top 160.0 slice 140.0]
foreach {option value} [lrange $argv 2 end] {
  set key [string range $option 1 end]
  if {![dict exists $limits $key] || ![string is double -strict $value]} usage
  dict set limits $key $value
}

proc refuse {message} {
  puts "CHECK insertion-delay FAIL none ps (limit [dict get $::limits total] ps)"
  puts "Error: $message"
  exit 1
}

# Read the arrival at every register clock pin and at each slice's clock entry, midway between early and late
if {![file readable $arrivals_file]} {
  refuse "cannot read $arrivals_file"
}
set channel [open $arrivals_file]
set pins {}
set entries {}
set parasitics unknown
set number 0
foreach line [split [read $channel] \n] {
  incr number
  regexp {^# parasitics (\S+)} $line -> parasitics
  set fields [split $line \t]
  set kind [lindex $fields 0]
  switch -- $kind {
    register - entry {
      lassign $fields kind level pin early late
      if {[llength $fields] != 5 || ![string is double -strict $early] || ![string is double -strict $late]} {
        refuse "cannot read line $number of $arrivals_file"
      }
      set middle [list [expr {($early + $late) / 2.0}] $pin]
      if {$kind eq "register"} {
        dict lappend pins $level $middle
      } else {
        dict set entries $level $middle
      }
    }
    pair {}
    default {
      if {$line ne "" && ![string match "#*" $line]} {
        refuse "cannot read line $number of $arrivals_file"
      }
    }
  }
}
close $channel
set slices [lsort -dictionary [lsearch -all -inline [dict keys $pins] u_slice_*]]
if {[llength $slices] != 8 || [dict size $entries] != 8} {
  refuse "$arrivals_file holds registers of [llength $slices] slices and the clock entry of [dict size $entries], not 8"
}
if {![dict exists $pins top]} {
  refuse "$arrivals_file holds no top register"
}

proc statistics {values} {
  set sum 0.0
  set largest ""
  foreach entry $values {
    lassign $entry value pin
    set sum [expr {$sum + $value}]
    if {$largest eq "" || $value > [lindex $largest 0]} {
      set largest $entry
    }
  }
  return [list [expr {$sum / [llength $values]}] {*}$largest]
}

# Split each slice register's arrival at the slice's clock entry
set top_parts {}
set slice_parts {}
set lines {}
foreach slice $slices {
  lassign [dict get $entries $slice] entry_time entry_pin
  lappend top_parts [list $entry_time $slice]
  set parts {}
  foreach register [dict get $pins $slice] {
    lassign $register time pin
    lappend parts [list [expr {$time - $entry_time}] $pin]
  }
  lassign [statistics $parts] mean largest pin
  lappend lines [format "%-10s clock enters at %s, %6.1f ps; inside the slice mean %6.1f ps, max %6.1f ps" \
    $slice $entry_pin $entry_time $mean $largest]
  set slice_parts [concat $slice_parts $parts]
}

# Judge each part and the whole
set failures {}
set summary {}
foreach {part values limit} [list \
    "top, core_clk pin to a slice's clock entry" $top_parts [dict get $limits top] \
    "slice, clock entry to its registers" $slice_parts [dict get $limits slice] \
    "block, core_clk pin to the slices' registers" [concat {*}[lmap slice $slices {dict get $pins $slice}]] [dict get $limits total] \
    "block, core_clk pin to the top's registers" [dict get $pins top] [dict get $limits total]] {
  lassign [statistics $values] mean largest pin
  lappend summary [format "%-46s mean %7.1f ps, max %7.1f ps (limit %.1f ps) at %s" $part $mean $largest $limit $pin]
  if {$largest > $limit} {
    lappend failures [format "%s is %.1f ps at %s, over %.1f ps" $part $largest $pin $limit]
  }
}
lassign [statistics [concat {*}[dict values $pins]]] mean figure pin

# Write the result and the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set check_line [format "CHECK insertion-delay %s %.1f ps (limit %.1f ps)" $verdict $figure [dict get $limits total]]
set output [concat $lines $summary $failures]
if {$parasitics ne "extracted"} {
  lappend output "Parasitics of these arrivals: $parasitics, so the figures are estimates"
}
file mkdir [file dirname $result_file]
set channel [open $result_file w]
puts $channel "Arrivals from $arrivals_file"
foreach line $output {
  puts $channel $line
}
puts $channel $check_line
close $channel
foreach line $output {
  puts $line
}
puts $check_line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
