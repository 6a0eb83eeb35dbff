# Revision B settings

source flow/moire_cqe/settings.tcl

# Constraints by mode, with the rev B budgets in the functional mode
set sdc_files(func) constraints/moire_cqe_revb.func.sdc
set sdc_files(shift) constraints/moire_cqe.shift.sdc

# Signed-off rev A database and its parasitics
set revb_start_db build/moire_cqe/6_final.odb
set revb_start_spef build/moire_cqe/6_final.spef

# Lane pins on the east edge above the spine, four M4 tracks apart
# The readies come first, nearest the spine, since each drives its output stage's clock gate enable.
set revb_pin_layer M4
set revb_pin_step 4
set revb_pin_clearance 0.1
set revb_pin_groups {cpl0_ready cpl1_ready cpl0_valid cpl0_data* cpl1_valid cpl1_data*}

# Buffers of a lane port's chain that stand above the spine are moved next to the new pin
# In rev A they serve the north pins from the north channel and the lane window.
set revb_chain_masters {BUF* HB* INV*}

# Instances added or moved, at most
set revb_instance_limit 2000

# Repairs on the rev B paths only, with the slew and load margins of the rev A fix stage
set revb_repair_design_options {-slew_margin 30 -cap_margin 10}

# Setup is repaired with 40 ps in hand on the global routes, and hold with rev A's 10 ps
# With 25 ps, the trial on the provisional top reached +8.0 ps on the lanes and +29.2 ps on the snoop
# paths at SS on the global routes, and sign-off read -3.4 ps (cpl0_ready into lane 0's output gate
# enable) and -4.8 ps (snp_addr[35]) on the extracted wires. A hold margin of 20 ps took the snoop
# paths from +40.0 ps of setup after its repair to +7.1 ps, with 32 hold buffers on their shared
# stretches.
set revb_setup_margin 40
set revb_hold_margin $hold_margin

# Route threads of the ECO's detailed route
set revb_route_threads 4
set revb_route_end_iteration 16
