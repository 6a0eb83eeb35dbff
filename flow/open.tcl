# Session setup

set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/$level/settings.tcl
# Options of repair_design at placement, global route and ECO, where the level sets them
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
set_thread_count 4

# Load one corner alone where a view is written for it
if {[info exists ::env(CORNER)]} {
  set corner_names [list $::env(CORNER)]
}

# Read physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read timing views for the slow and fast corners
# The memories have one typical view, which serves at both corners.
suppress_message STA 1212
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach file [concat $libraries($corner) $macro_libs] {
    read_liberty -corner $corner $file
  }
}

# Read a checkpoint with its main mode's constraints and wire estimates
# A constraint that matches nothing stops the flow. Clock nets take M5's resistance in place of the
# platform's 51 ohm/um average.
proc load_checkpoint {file {sdc ""}} {
  if {[file extension $file] eq ".v"} {
    read_verilog $file
    link_design $::design
  } else {
    read_db $file
  }
  if {$sdc eq ""} {
    set sdc $::sdc_files(func)
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\] [^\n]* not found} $messages unmatched]} {
    error "$sdc names an object that does not exist: $unmatched"
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
