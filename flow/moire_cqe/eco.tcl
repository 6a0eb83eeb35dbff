# Top ECO stage: not run in this pass, the detailed route goes on as it stands
# The common ECO (flow/eco.tcl) routes every net again from a fresh global route, since routing only
# the changed nets crashed on the slice. At the top the global route alone took 64 minutes with 27
# rounds against overflow and the first detailed route iteration 12.5 minutes (run record "Top route"),
# so the stage would take about three hours. The final stage extracts and reports the routed top.

set ::clock_tree_built 1
source flow/open.tcl
load_checkpoint $out/6_2_route.odb
puts "ECO not run at the top: the detailed route is taken as it stands"
write_db $out/6_3_eco.odb
