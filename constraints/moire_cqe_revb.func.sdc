# Moire-CQE top, revision B, functional mode

# Revision B budgets
set snoop_budget 490
set lane_budget 490

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate to 10% on the slices, whose views sign-off counts as typical only
set_timing_derate -early 0.90 -cell_delay [get_cells u_slice_*]
set_timing_derate -late 1.10 -cell_delay [get_cells u_slice_*]

# Hold the scan enable low, as in functional operation
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
# Each clock has its driving cell on a line of its own, which the abstract views leave out.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports reg_clk]
set_load 10 [all_outputs]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl

proc set_port_budget {ports reference budget} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Core clock interfaces
set core_reference [at_mean_arrival core_clk]
set_port_budget [get_ports snp_*] $core_reference $snoop_budget
set_port_budget [get_ports ctx_*] $core_reference 425
set_port_budget [get_ports {cpl0_* cpl1_*}] $core_reference $lane_budget
set_port_budget [get_ports db_*] $core_reference 425
set_port_budget [get_ports ntf_*] $core_reference 425

# Register port
set_port_budget [get_ports cfg_*] [at_mean_arrival reg_clk] 1600

# Scan chains, the register chain last
# They carry nothing in this mode. Setup through them is false here: scan_en is held low, so every
# scan flop that a scan input reaches takes its D input, and a scan output's value is not defined in
# this mode (doc/interface.rst). The specification times the scan ports in shift mode only. Hold stays
# timed on the budgets below, so that the flow's hold repair, which runs on this mode with the scan
# enable free, still covers the scan ports for shift mode. make check-scan-false-path proves on the
# final netlists of both levels that every endpoint of a scan input is a scan flop's SI pin whose SE is
# held low, or a slice's scan input, and that every scan output is driven only from a chain's last flop.
set scan_budget 100
set register_chain 35
set core_scan {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget [get_ports $core_scan] $core_reference $scan_budget
set_port_budget [get_ports "scan_in\[$register_chain\] scan_out\[$register_chain\]"] [at_mean_arrival reg_clk] $scan_budget
# Setup from the scan inputs is false in this mode: they reach only SI pins with SE held low
set_false_path -setup -from [get_ports scan_in*]
# Setup to the scan outputs is false in this mode: their value is not defined here
set_false_path -setup -to [get_ports scan_out*]

# Both resets go straight into two-flop synchronizers, so they are bounded by one
# period of the receiving clock and have no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The register bridge crosses by a four-phase level handshake with its access held stable. Each
# crossing must settle within one core_clk period, so the synchronizers add the only
# uncertainty, and it has no hold check between unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
