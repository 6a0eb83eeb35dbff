# Core clock skew through the hierarchy

proc usage {} {
  puts stderr "usage: tclsh check_skew.tcl ARRIVALS RESULT ?-total PS? ?-top PS? ?-slice PS? ?-between PS?"
  exit 2
}
if {[llength $argv] < 2 || [llength $argv] % 2} usage
lassign $argv arrivals_file result_file
set limits [dict create total 100.0 top 40.0 slice 40.0 between 20.0]
foreach {option value} [lrange $argv 2 end] {
  set key [string range $option 1 end]
  if {![dict exists $limits $key] || ![string is double -strict $value]} usage
  dict set limits $key $value
}

proc refuse {message} {
  puts "CHECK core-skew FAIL none ps (limit [dict get $::limits total] ps)"
  puts "Error: $message"
  exit 1
}

# Read the arrival at every register clock pin, midway between early and late
if {![file readable $arrivals_file]} {
  refuse "cannot read $arrivals_file"
}
set channel [open $arrivals_file]
set pins {}
set pairs {}
set parasitics unknown
set entries 0
set number 0
foreach line [split [read $channel] \n] {
  incr number
  regexp {^# parasitics (\S+)} $line -> parasitics
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    register {
      lassign $fields kind level pin early late
      if {[llength $fields] != 5 || ![string is double -strict $early] || ![string is double -strict $late]} {
        refuse "cannot read line $number of $arrivals_file"
      }
      dict lappend pins $level [list [expr {($early + $late) / 2.0}] $pin]
    }
    entry {
      incr entries
    }
    pair {
      lassign $fields kind class launch capture skew
      if {[llength $fields] != 5 || ![string is double -strict $skew]} {
        refuse "cannot read line $number of $arrivals_file"
      }
      dict set pairs $class [list $skew $launch $capture]
    }
    default {
      if {$line ne "" && ![string match "#*" $line]} {
        refuse "cannot read line $number of $arrivals_file"
      }
    }
  }
}
close $channel
if {![dict exists $pins top] || $entries != 8} {
  refuse "$arrivals_file is incomplete: [expr {[dict exists $pins top] ? "" : "no top register, "}]$entries slice clock entries"
}
set slices [lsort -dictionary [lsearch -all -inline [dict keys $pins] u_slice_*]]
if {[llength $slices] != 8} {
  refuse "$arrivals_file holds registers of [llength $slices] slices, not 8"
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  return [list [expr {$latest - $earliest}] $first $earliest $last $latest]
}

proc mean {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [expr {$sum / [llength $entries]}]
}

# Measure each part of the budget
set lines {}
set failures {}
proc judge {part figure limit detail} {
  lappend ::lines [format "%-40s %7.1f ps  limit %5.1f ps  %s" $part $figure $limit $detail]
  if {$figure > $limit} {
    lappend ::failures [format "%s is %.1f ps, over %.1f ps: %s" $part $figure $limit $detail]
  }
}

set everything [concat {*}[dict values $pins]]
lassign [spread $everything] figure first earliest last latest
judge "spread over every core register" $figure [dict get $limits total] \
  [format "earliest %s at %.1f ps, latest %s at %.1f ps" $first $earliest $last $latest]

lassign [spread [dict get $pins top]] skew first earliest last latest
judge "spread among the top's registers" $skew [dict get $limits top] \
  [format "earliest %s at %.1f ps, latest %s at %.1f ps" $first $earliest $last $latest]

set top_mean [mean [dict get $pins top]]
set worst_slice ""
set worst_offset ""
foreach slice $slices {
  lassign [spread [dict get $pins $slice]] skew first earliest last latest
  set offset [expr {[mean [dict get $pins $slice]] - $top_mean}]
  lappend lines [format "%-10s %5d registers, spread %6.1f ps, mean %7.1f ps, %+6.1f ps from the top's mean" \
    $slice [llength [dict get $pins $slice]] $skew [mean [dict get $pins $slice]] $offset]
  if {$worst_slice eq "" || $skew > [lindex $worst_slice 0]} {
    set worst_slice [list $skew $slice $first $earliest $last $latest]
  }
  if {$worst_offset eq "" || abs($offset) > abs([lindex $worst_offset 0])} {
    set worst_offset [list $offset $slice]
  }
}
lassign $worst_slice skew slice first earliest last latest
judge "spread among the registers of one slice" $skew [dict get $limits slice] \
  [format "%s, earliest %s at %.1f ps, latest %s at %.1f ps" $slice $first $earliest $last $latest]
lassign $worst_offset offset slice
judge "slice mean against the top's mean" [expr {abs($offset)}] [dict get $limits between] \
  [format "%s at %+.1f ps, the top's mean at %.1f ps" $slice $offset $top_mean]

# Report the related-pair skew, which the limits do not bind
foreach class {top slice between} {
  if {[dict exists $pairs $class]} {
    lassign [dict get $pairs $class] skew launch capture
    lappend lines [format "largest skew on a %s path: %.1f ps, %s to %s" $class $skew $launch $capture]
  }
}

if {$parasitics ne "extracted"} {
  lappend lines "Parasitics of these arrivals: $parasitics, so the figures are estimates"
}

# Write the result and the verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set check_line [format "CHECK core-skew %s %.1f ps (limit %.1f ps)" $verdict $figure [dict get $limits total]]
file mkdir [file dirname $result_file]
set channel [open $result_file w]
puts $channel "Arrivals from $arrivals_file"
foreach line [concat $lines $failures] {
  puts $channel $line
}
puts $channel $check_line
close $channel
foreach line [concat $lines $failures] {
  puts $line
}
puts $check_line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
