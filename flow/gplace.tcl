# Global placement

source flow/open.tcl
load_checkpoint $out/2_2_pdn.odb
set block [ord::get_db_block]
set_dont_use $dont_use

# Place globally, driven by timing and by the congestion estimate
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains along the placed flops
source flow/scan_stitch.tcl

# Stop on an unconstrained endpoint or any other gap in the constraints
check_setup -verbose > $out/3_gplace.check_setup.rpt
if {[file size $out/3_gplace.check_setup.rpt]} {
  error "the constraints leave gaps, see $out/3_gplace.check_setup.rpt"
}

write_db $out/3_gplace.odb
