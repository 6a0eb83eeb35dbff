# Slice settings

set design cqe_slice

# Synthesis
set clock_period 941
set clock_port core_clk
set slvt_share_limit 0.28

# Constraints by mode, the first one drives the flow
set sdc_files(func) constraints/cqe_slice.func.sdc
set sdc_files(shift) constraints/cqe_slice.shift.sdc

# Outline and core, in um
# The core is inset by four rows on every side so that the M5 pins on the south edge stay clear of the straps.
set die_width 170.0
set die_height 86.4
set core_margin 1.08

# Rows around macros and tap spacing
set macro_halo 1.08
set tap_distance 25

# Routing
set min_routing_layer M1
set max_routing_layer M5
set pin_layer M5

# Power straps on M5, which are also the slice's supply pins
# Their pitch puts at least one strap of each net across the narrowest memory (8.36 um), and the
# middle of the south edge, where the clock pin is, falls halfway between two pairs.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset [expr {fmod($die_width / 2 - $core_margin - ($strap_pitch + 2 * $strap_width + $strap_spacing) / 2, $strap_pitch)}]

# Scan chains as {clock index}, stitched on scan_in[index] and scan_out[index]
set scan_chains {{core_clk 0} {core_clk 1} {core_clk 2} {core_clk 3}}

# Placement
set place_density 0.55

# Repair margins, in ps
# Setup keeps the slice's clock skew budget (40 ps) in hand for the tree, which placement does not see yet.
set setup_margin 40
set hold_margin 10

# Repair slew to half the library's 320 ps limit and capacitance to 80% of each pin's
# On the own-tree slice run, setup at SS fell from -8.9 ps on global-route estimates to -81.4 ps on the
# detailed route's extracted wires, and the 300 worst endpoints lost 54 to 90 ps of arrival. The worst
# path's loss was on one net, a BUFx6f driving 66 loads: its wire measured 20.7 fF on the estimate and
# 24.6 fF extracted, and its far load saw 212.8 ps of slew and 66.9 ps of wire delay on the estimate
# against 303.0 ps and 98.9 ps extracted, which also slowed that load by 12.8 ps. Nets within the
# library's limit but with long, heavily loaded wires are where the estimate is furthest from the routed
# wire, so repair keeps every net's slew well inside the limit.
set repair_design_options {-slew_margin 50 -cap_margin 20}

# After the tree, setup keeps a little in hand for the routed wires
set cts_setup_margin 10

# Slew limit of every input pin but the clock in the Liberty views, in ps
# The abstract stage stops if, at this slew on the pins, the extracted input wires give a cell behind
# them more than the library's limit.
set view_input_max_transition 315
