# Top level settings

set design moire_cqe

# Synthesis
set clock_period 941
set clock_port core_clk
set slvt_share_limit 0.28

# Constraints by mode, the first one drives the flow
set sdc_files(func) constraints/moire_cqe.func.sdc
set sdc_files(shift) constraints/moire_cqe.shift.sdc

# Slice views from the slice's own routed run
set hard_blocks {cqe_slice}
set hard_block_parameters(cqe_slice) {PAYLOAD_BITS QUEUES_PER_SLICE QUEUES_PER_RESET QUEUE_RESETS group}
lappend macro_lefs build/cqe_slice/cqe_slice.lef
lappend libraries(ss) build/cqe_slice/cqe_slice_ss.lib
lappend libraries(ff) build/cqe_slice/cqe_slice_ff.lib
lappend libraries(tt) build/cqe_slice/cqe_slice_tt.lib

# Slices, two rows of four beside the spine
set slice_master cqe_slice
set slice_pattern u_slice_*
set slice_width 170.0
set slice_height 86.4

# Outline, in um
# The column pitch is the slice plus a channel of at most 12 um, rounded down to 0.432 um,
# the common step of the sites (0.054) and the M5 tracks (0.048), so every slice lands on both.
# The spine height comes from the wires that cross its busiest cut, not from cell area. The first
# estimate (1,019 wires, 42.12 um) fell short: 1,302 nets crossed that cut in the placed top, and a
# global route of three rounds left 2,377 overflow on the horizontal layers in the notification unit
# and the lane stage. The spine is scaled by the measured count, 41.3 um x 1,302 / 1,019, to 196 rows.
set placement_step 0.432
set channel_limit 12.0
set column_pitch [expr {floor(($slice_width + $channel_limit) / $placement_step) * $placement_step}]
set edge_channel_x [expr {floor($channel_limit / $placement_step) * $placement_step}]
set edge_channel_y 5.13
set spine_height 52.92
set die_width [expr {2 * $edge_channel_x + 3 * $column_pitch + $slice_width}]
set die_height [expr {2 * $edge_channel_y + 2 * $slice_height + $spine_height}]

# Inset the core by one row, so that the outer rails and their vias stay inside the die
set core_margin 0.27

# Chip buses across the block, 4 um of M7 every 12 um over the full height
set chip_bus_layer M7
set chip_bus_width 4.0
set chip_bus_pitch 12.0
set chip_bus_offset 0.0

# Lane window, the east 96 um of the outline, where the rev A lane pins stand between the bands
set lane_window_width 96.0

# Supply grid
# M3 straps tie the spine and channel rails to the M6 straps, and stay off M5, where the slice pins are.
set rail_width 0.018
set m3_strap_width 0.09
set m3_strap_spacing 0.072
set m3_strap_pitch 10.8
set m3_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set m6_strap_offset 2.0
set m7_strap_width 0.544
set m7_strap_spacing 0.224
set m7_cut_pitch 0.078

# Put one M7 pair in the middle of every gap between the chip bus bands
set m7_pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set m7_pair_offset [expr {$chip_bus_offset + $chip_bus_width + ($chip_bus_pitch - $chip_bus_width - $m7_pair_width) / 2}]

# Pins, two tracks apart on M7 and four on M4
set vertical_pin_layer M7
set horizontal_pin_layer M4
set vertical_pin_step 2
set horizontal_pin_step 4
set pin_length 0.4

# Routing
set min_routing_layer M1
set max_routing_layer M7

# Rows around the slices and tap spacing
set macro_halo 0.54
set tap_distance 25

# Scan chains as {clock index}, the slices' 32 chains pass straight through
set scan_chains {{core_clk 32} {core_clk 33} {core_clk 34} {reg_clk 35}}

# Placement
# One register in four of each unit is fixed in its region, and the rest follow it.
set anchor_step 4

# Boxes whose registers are all fixed
# With one in four fixed, global placement of the bridge-fix netlist drew the lane merge registers of
# half 0 from their 32 um box over 155 um towards slices 0 and 1 (x 192 to 348 um, against 283 to
# 332 um on the frozen RTL's top). The tree stage then split each lane merge gate into three copies
# that one enable net reached across that stretch, and the slice 1 count into the lane 1 merge gate's
# enable missed setup at SS by 190.5 ps after the tree. The merge boxes hold 398 and 383 registers
# at 6.0 and 5.3 um apart when all are fixed.
set anchor_all_boxes {merge_0 merge_1}
set place_density 0.55

# Repair margins, in ps
# Setup keeps the top's clock skew budget (40 ps) in hand for the tree, which placement does not see yet.
set setup_margin 40
set hold_margin 10

# After the tree, setup keeps a little in hand for the routed wires
set cts_setup_margin 10

# Clock trunk along the spine, with a repeater at most this far apart, in um, and the taps' buffer
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_repeater_distance 100
set clock_tap_buffer BUFx16f_ASAP7_75t_L

# Clock gates whose registers spread wider than this, in um either way, are split before the tree
# Every gate is split, the notification output gate too. Its enable comes from ntf_ready at the east
# edge, and the copy beside its choice registers at the west end missed setup at SS by 130 ps after the
# tree on the way there. Left whole, its 464 um branch made the builder clock it 527 ps before the mean
# of the registers, and the same path missed by 227 ps. With the notification unit moved to the stretch
# between columns 2 and 3, it missed by 70 ps, but the unit's wiring then overflowed the spine's busiest
# cut (945 after three rounds of global route, against 103 with it at the west end).
set clock_gate_span 80
set clock_gate_split_exclude {}

# Clock gates whose registers are clocked later, through this many buffers (flow/moire_cqe/cts.tcl)
# A glob on the instance name, whose ? stands for the dot of the hierarchy or the underscore that a
# split copy has in its place.
set clock_gate_delays {u_cfg_bridge?u_echo_gate?u_icg* 4}
