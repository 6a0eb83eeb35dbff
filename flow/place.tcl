# Placement with repair

source flow/open.tcl
load_checkpoint $out/3_gplace.odb
set block [ord::get_db_block]
set_dont_use $dont_use

# Pad cells for legalization where the level asks for it
if {[file exists flow/$level/padding.tcl]} {
  source flow/$level/padding.tcl
}

# Leave the scan enable free so that repair also sees the shift paths
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffer the ports and the memory inputs, and repair slew, capacitance and fanout
buffer_ports
source flow/split_memory_nets.tcl
repair_design {*}$repair_design_options
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout $tie_high_cell/H
detailed_placement

# Repair setup, then hold, at both corners, and again once legalization has moved the cells
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
optimize_mirroring
check_placement

write_db $out/4_place.odb
write_verilog $out/4_place.v

# Report in functional mode, with the scan enable held at 0 again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report_prefix $out/4_place
source flow/report.tcl

# Draw the placed cells without the grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/4_place.png
