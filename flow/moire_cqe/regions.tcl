# Spine regions by data flow

# Registers keep their RTL names through synthesis, so each unit's registers are found by name.
# Their logic is left free and follows them in global placement.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set lower [list $spine_bottom $spine_middle]
set upper [list $spine_middle $spine_top]
set full [list $spine_bottom $spine_top]
proc column_left {column} {
  return [expr {$::edge_channel_x + $column * $::column_pitch}]
}

# Sort registers into regions, first matching rule wins
# Each copy of the core reset's last top stage stands beside the slice or unit that it resets, and the
# two half registers between them are left free.
# The window registers stand with the ingress unit, whose address compare reads them: from the bridge,
# the compare missed the beat and entry gate enables at SS by up to 125 ps after the tree.
# A unit's output registers take the name of the top-level net they drive, so the broadcast
# copies are told apart by bit: the low half of each bus feeds slices 0 to 3.
set copy_widths {bt_entry 160 bt_queue 6 bt_pair 7 bt_mask 2 cw_cid 10 cw_context 64 rq_addr 11 rq_wdata 32 rq_write 1 bt_valid 4 cw_valid 4 rq_valid 4}
proc region_of {name} {
  global copy_widths
  if {[regexp {^(u_gather\.g_slice|u_cfg_bridge\.g_response)\[(\d)\]} $name -> unit slice]} {
    return port_$slice
  }
  if {[regexp {^(\w+)\[(\d+)\]} $name -> bus bit] && [dict exists $copy_widths $bus]} {
    return copy_[expr {$bit / [dict get $copy_widths $bus]}]
  }
  if {[regexp {^u_reset_sync\.g_slice\[(\d)\]} $name -> slice]} {
    return port_$slice
  }
  if {[string match u_reset_sync.g_half* $name]} {
    return ""
  }
  if {[regexp {^u_broadcast\.g_half\[(\d)\]} $name -> half]} {
    return copy_$half
  }
  if {[regexp {^u_(gather|doorbell_merge)\.g_half\[(\d)\]} $name -> unit half]} {
    return merge_$half
  }
  foreach {pattern region} {
    u_ingress.* ingress u_broadcast.* ingress snp_credit* ingress ctx_ready* ingress dropped* ingress
    u_cfg_bridge.g_vector* notify u_cfg_bridge.vector_* notify u_notify.g_vector* notify u_notify.count* notify
    u_notify.due* notify u_notify.choice* notify u_notify.last_vector* notify u_notify.offer* notify
    u_notify.handover* notify u_notify.credit* notify u_notify.u_choice_gate* notify
    u_reset_sync.ingress_stage* ingress u_reset_sync.broadcast_stage* ingress
    u_reset_sync.gather_stage* lane u_reset_sync.doorbell_stage* doorbell u_reset_sync.notify_stage* notify
    u_cfg_bridge.window_* ingress
    u_cfg_bridge.* west u_reset_sync.* west request_* west cfg_* west bridge_* west
    u_gather.* lane cpl* lane counted_* lane
    u_doorbell_merge.* doorbell db_* doorbell u_notify.* doorbell ntf_* doorbell
  } {
    if {[string match $pattern $name]} {
      return $region
    }
  }
  return ""
}

# Draw the regions along the spine, west to east
# Each slice's gather buffer and response register face its output pins on its own side of the
# spine. The notification unit sits between columns 0 and 1, near the bridge that writes its
# settings, and keeps its choice, offer and credit registers, so that only a few narrow buses join
# it to the lane stage and its output stage at the east end. The output stage (ntf_*, queued_*
# and taken) falls to the doorbell box with the rest of u_notify. Beside column 2 its 32-way selects
# shared one 75 um stretch with the completion wires of slices 4 and 5, which global route could
# not clear. The lane stage takes the upper two thirds of the east end, under the lane window.
set lane_bottom [expr {$spine_bottom + $spine_height / 3}]
set boxes [dict create]
dict set boxes west [list 0 25 {*}$full]
foreach slice {0 1 2 3 4 5 6 7} {
  set column [expr {$slice / 2}]
  set left [expr {[column_left $column] + ($column < 3 ? 80 : 17.5)}]
  dict set boxes port_$slice [list $left [expr {$left + ($column < 3 ? 55 : 50)}] {*}[expr {$slice % 2 ? $lower : $upper}]]
}
dict set boxes copy_0 [list [expr {[column_left 1] + 30}] [expr {[column_left 1] + 60}] {*}$full]
dict set boxes merge_0 [list [expr {[column_left 1] + 135}] [expr {[column_left 1] + 167}] {*}$upper]
dict set boxes ingress [list [expr {[column_left 1] + 135}] [expr {[column_left 2] + 60}] {*}$lower]
dict set boxes copy_1 [list [expr {[column_left 2] + 10}] [expr {[column_left 2] + 40}] {*}$upper]
# The notification box reaches 28 um into column 1 and the copy box of that column starts east of it.
# With the box ending at 8 um, the 14-bit counts left 269 of the 362 overflow of three global route
# rounds inside it, and 21 of 117 with this width.
dict set boxes notify [list [expr {[column_left 0] + 140}] [expr {[column_left 1] + 28}] {*}$full]
dict set boxes merge_1 [list [column_left 3] [expr {[column_left 3] + 17.5}] {*}$full]
dict set boxes lane [list [expr {[column_left 3] + 67.5}] $die_width $lane_bottom $spine_top]
dict set boxes doorbell [list [expr {[column_left 3] + 67.5}] $die_width $spine_bottom $lane_bottom]

# Collect the spine rows, segment by segment, and the cells already fixed in them
set spine_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $spine_bottom] && [$box yMax] <= [to_dbu $spine_top]} {
    dict lappend spine_rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Sort each box's registers bit by bit, so the copies of one bit sit side by side
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set box_name [region_of $name]
  if {$box_name eq ""} continue
  set bit 0
  regexp {\[(\d+)\]\$[^.]*$} $name -> bit
  dict lappend registers $box_name [list $bit $name $inst]
}

# Fix every register that faces the pins, because the rev B ECO cannot move them
# The reset copies are always fixed as well, whatever their place in a box's order.
proc pinned {name} {
  foreach pattern {cpl* db_* ntf_* snp_credit* ctx_ready* u_ingress.input_* u_ingress.arriving* u_broadcast.context_input*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Lay out each box's registers as a fixed array, column by column
# The global placer counts every fixed cell against each region, and it diverged on small ones, so
# the registers are placed here and their logic is left free. Two flop widths per column leave room
# for the logic between them and for resizing in place.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set slot [to_dbu 2.7]

# Keep clear of the tap columns, which tapcell puts every tap distance from the row start after
# this script has run, and of the M3 straps, whose rail vias block the cells' M2
set core_left [[$block getCoreArea] xMin]
set tap_pitch [expr {int($tap_distance * $dbu / $site) * $site}]
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set strap_pitch [to_dbu $m3_strap_pitch]
set strap_offset [to_dbu [expr {$m3_strap_offset - $m3_strap_width / 2}]]
set strap_span [to_dbu [expr {2 * $m3_strap_width + $m3_strap_spacing}]]
set reach [to_dbu 1.674]
dict for {box_name box} $boxes {
  lassign $box left right bottom top
  set sorted [lsort -index 1 [lsort -integer -index 0 [dict get $registers $box_name]]]
  set members {}
  set index 0
  set step [expr {$box_name in $anchor_all_boxes ? 1 : $anchor_step}]
  foreach member $sorted {
    if {$index % $step == 0 || [pinned [lindex $member 1]] || [string match u_reset_sync.* [lindex $member 1]]} {
      lappend members $member
    }
    incr index
  }
  set rows {}
  foreach y [lsort -integer [dict keys $spine_rows]] {
    if {$y >= [to_dbu $bottom] && $y + $row_height <= [to_dbu $top]} {
      lappend rows $y
    }
  }
  set width [expr {[to_dbu $right] - [to_dbu $left]}]
  set columns [expr {int(ceil(1.05 * [llength $members] / max(1, [llength $rows])))}]
  set positions {}
  while {[llength $positions] < [llength $members]} {
    set pitch [expr {($width - $reach) / max(1, $columns) / $site * $site}]
    if {$pitch < $slot} break
    set positions {}
    for {set x [expr {[to_dbu $left] + ($pitch - $slot) / 2}]} {$x + $reach <= [to_dbu $right]} {incr x $pitch} {
      set x [expr {$x - ($x % $site)}]
      foreach y $rows {
        set orient ""
        foreach segment [dict get $spine_rows $y] {
          lassign $segment segment_orient segment_left segment_right
          if {$x >= $segment_left && $x + $reach <= $segment_right} {
            set orient $segment_orient
          }
        }
        if {$orient eq ""} continue
        set free 1
        foreach {pitch_dbu offset_dbu span_dbu} [list $tap_pitch 0 $tap_width $strap_pitch $strap_offset $strap_span] {
          set start [expr {$core_left + $offset_dbu}]
          set column [expr {($x - $start) / $pitch_dbu}]
          foreach obstacle [list [expr {$start + $column * $pitch_dbu}] [expr {$start + ($column + 1) * $pitch_dbu}]] {
            if {$x < $obstacle + $span_dbu + $site && $x + $reach > $obstacle - $site} {
              set free 0
            }
          }
        }
        if {$free && [dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $x + $reach > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          lappend positions [list $x $y $orient]
        }
      }
    }
    incr columns
  }
  if {[llength $positions] < [llength $members]} {
    error "regions: $box_name holds [llength $members] registers, but has only [llength $positions] places"
  }
  foreach member $members position $positions {
    if {$member eq ""} break
    lassign $position x y orient
    set inst [lindex $member 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts [format "regions: %-8s %5d of %5d registers fixed, %.2f um apart, in x %.1f to %.1f, y %.1f to %.1f" \
    $box_name [llength $members] [llength $sorted] [expr {$pitch / double($dbu)}] $left $right $bottom $top]
}
