# Revision B touch-up: threshold-flavour swaps on the ECO's routed and extracted database
#
# The ECO (eco/revb.tcl) repairs the rev B paths on global-route estimates and then routes the nets
# that it touched. On its trial on the routed rev A top of the mended RTL, the extracted wires then read
# setup at -13.6 ps at SS on the snoop paths (snp_addr[47], through two hold buffers and a BUFx12f of
# the regular flavour) and -9.4 ps on the lanes (cpl0_ready into lane 0's output gate enable), against
# +4.8 and -0.3 ps on the estimates. A cell swapped to a faster flavour of the same outline and pin
# shapes keeps every wire, so this session needs no route. On the worst path of each endpoint that a
# rev B port starts or ends and that lies under the rev B margin, and of every other endpoint under
# zero, it swaps the data part's cells, from the endpoint back, until the endpoint reaches its margin.
# A swap stands only if it gains at least 0.5 ps there, keeps the hold slack through the cell at the
# floor or above (or no lower than before), and puts no load pin of the cell's input nets over the slew
# limit that was not over it before.
#
# The constraints are read after the extracted wires, as sign-off reads them: the port budgets count
# from a reference register nearest the clock's mean arrival, which the constraints pick when they are
# read, and with the wires read first that pick is sign-off's.
#
# Input: 6_final.odb as the ECO wrote it before extraction, and 6_final.spef. Output: 6_final.odb,
# 6_final.v and 6_final.sdc again, the edits in revb_touchup.tcl and the final reports. The SPEF stays
# valid, since no wire changes.

set ::clock_tree_built 1
source flow/open.tcl
set_thread_count 4

# Margins on this session's extracted reading, in ps
set revb_touchup_port_margin 20
set revb_touchup_other_margin 0
set revb_touchup_hold_floor 5
set revb_touchup_slew_limit 320
set revb_touchup_flavours {SL L}
set revb_touchup_passes 3

read_db $out/6_final.odb
set block [ord::get_db_block]
foreach corner $corner_names {
  read_spef -corner $corner $out/6_final.spef
}
utl::teeStringBegin
read_sdc $sdc_files(func)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\] [^\n]* not found} $messages unmatched]} {
  error "$sdc_files(func) names an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]
# Setup and hold with the scan enable free, so that both modes' paths are read
suppress_message STA 1010

proc timing_line {label} {
  foreach corner $::corner_names {
    set scene [sta::find_scene $corner]
    puts [format "ECO touch-up %s at %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
      $label $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Outline, pin shapes and routing and cut obstructions of a master
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  return $shapes
}

# Faster flavours of a combinational cell with the same shapes, fastest first
set equal_shapes [dict create]
proc faster_flavours {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  if {[regexp {^(ICG|DHL|DLL|SDF|DFF)} $base]} {
    return {}
  }
  set rank [dict create R 0 L 1 SL 2]
  set found {}
  foreach tag $::revb_touchup_flavours {
    if {[dict get $rank $tag] <= [dict get $rank $flavour]} continue
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$tag]
    if {$master eq "NULL"} continue
    set key "$name [$master getName]"
    if {![dict exists $::equal_shapes $key]} {
      dict set ::equal_shapes $key [expr {[master_shapes [$inst getMaster]] eq [master_shapes $master]}]
    }
    if {[dict get $::equal_shapes $key]} {
      lappend found $master
    }
  }
  return $found
}

proc sta_pin {inst mterm_name} {
  return [get_pins "[$inst getName]/$mterm_name"]
}

# Worst hold slack through the cell's outputs, in ps
proc output_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta_pin $inst [[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew at the load pins of the cell's input nets, in ps
proc input_load_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [sta_pin [$load getInst] [[$load getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set swaps {}
proc swap_for_setup {inst pin} {
  set old [$inst getMaster]
  set before [get_property $pin slack_max]
  set hold_before [output_hold $inst]
  set slew_before [input_load_slew $inst]
  foreach master [faster_flavours $inst] {
    $inst swapMaster $master
    set after [get_property $pin slack_max]
    set hold_after [output_hold $inst]
    set slew_after [input_load_slew $inst]
    if {$after - $before >= 0.5
        && ($hold_after >= $::revb_touchup_hold_floor || $hold_after >= $hold_before)
        && ($slew_after <= $::revb_touchup_slew_limit || $slew_after <= $slew_before)} {
      lappend ::swaps [list [$inst getName] [$old getName] [$master getName] [get_full_name $pin] $before $after $hold_after]
      puts [format "ECO touch-up: %s %s -> %s for setup at %s, %.1f -> %.1f ps, hold through it %.1f ps" \
        [$inst getName] [$old getName] [$master getName] [get_full_name $pin] $before $after $hold_after]
      return
    }
    $inst swapMaster $old
  }
}

# Whether a pin or port is on a rev B interface
proc revb_port {object} {
  set name [get_full_name $object]
  return [expr {[string first / $name] < 0 && ([string match snp_* $name] || [string match cpl* $name])}]
}

# The data part's cells of a path, from its endpoint back to the launching register or port
proc data_cells {path_end} {
  set cells {}
  set end_inst [[$path_end pin] instance]
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "" || [get_full_name $inst] eq [get_full_name $end_inst]} continue
    set master [get_property $inst ref_name]
    if {$master eq $::design || ![string match *_ASAP7_75t_* $master]} break
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} break
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ni $cells} {
      lappend cells $db_inst
    }
  }
  return $cells
}

# Worst setup slack from and to the ports of each rev B interface, in ps
proc port_slack_line {label} {
  foreach corner $::corner_names {
    set fields {}
    foreach {name ports} {snoop snp_* lanes cpl*} {
      set inputs [get_ports -quiet -filter "direction == input" $ports]
      set outputs [get_ports -quiet -filter "direction == output" $ports]
      set worst 1e9
      foreach {option group} [list -from $inputs -to $outputs] {
        if {![llength $group]} continue
        foreach path [find_timing_paths $option $group -path_delay max -corner $corner] {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
      lappend fields [format "%s %.1f ps" $name $worst]
    }
    puts "ECO touch-up $label at $corner, worst setup on the rev B ports: [join $fields {, }]"
  }
}

timing_line before
port_slack_line before
for {set pass 1} {$pass <= $revb_touchup_passes} {incr pass} {
  set count [llength $swaps]
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $revb_touchup_port_margin] {
    set revb [expr {[revb_port [get_property $path_end startpoint]] || [revb_port [get_property $path_end endpoint]]}]
    set margin [expr {$revb ? $revb_touchup_port_margin : $revb_touchup_other_margin}]
    if {[$path_end slack] * 1e12 < $margin} {
      lappend work [list [$path_end pin] [data_cells $path_end] $margin]
    }
  }
  puts "ECO touch-up pass $pass: [llength $work] endpoints under their margin"
  foreach item $work {
    lassign $item pin cells margin
    foreach inst $cells {
      if {[get_property $pin slack_max] >= $margin} break
      swap_for_setup $inst $pin
    }
  }
  puts "ECO touch-up pass $pass: [expr {[llength $swaps] - $count}] swaps"
  if {[llength $swaps] == $count} break
}
timing_line after
port_slack_line after

set channel [open $out/revb_touchup.tcl w]
puts $channel "# Generated by eco/revb_touchup.tcl: the flavour swaps made on the rev B database"
foreach swap $swaps {
  lassign $swap name old new reason before after hold
  puts $channel [format "\[\[ord::get_db_block\] findInst {%s}\] swapMaster \[\[ord::get_db\] findMaster %s\] ;# was %s, setup at %s %.1f -> %.1f ps, hold %.1f ps" \
    $name $new $old $reason $before $after $hold]
}
close $channel
puts "ECO touch-up: [llength $swaps] swaps written to $out/revb_touchup.tcl"

write_db $out/6_final.odb
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

set report_prefix $out/6_final
source flow/report.tcl
