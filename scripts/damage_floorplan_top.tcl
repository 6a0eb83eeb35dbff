# Damaged copy of a placed top, for the floorplan check to refuse

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# Stop the band at x = 696 um halfway up
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box xMin] == 696 * $dbu} {
    set top [expr {[$box yMax] / 2}]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $m7 [expr {696 * $dbu}] 0 [expr {700 * $dbu}] $top
    puts "band at x 696 um now ends at y [expr {$top / double($dbu)}] um"
    break
  }
}

# Move a lane pin onto the band at x = 708 um, and another out of the lane window
proc move_pin {name x} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$box getDX]
      set left [expr {round($x * $::dbu) - $width / 2}]
      set bottom [$box yMin]
      set top [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $left $bottom [expr {$left + $width}] $top
    }
  }
  puts "pin $name moved to x $x um"
}
move_pin cpl0_valid 710.0
move_pin cpl1_valid 630.5

# Run a signal wire and a supply strap along two bands
set net [odb::dbNet_create $block band_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [expr {722 * $dbu}] [expr {150 * $dbu}]
$encoder addPoint [expr {722 * $dbu}] [expr {160 * $dbu}]
$encoder addTechVia [[ord::get_db_tech] findVia VIA67]
$encoder end
puts "M7 wire of [$net getName] put on the band at x 720 um"

set supply [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $supply $m7 [expr {301 * $dbu}] [expr {10 * $dbu}] [expr {302 * $dbu}] [expr {50 * $dbu}] STRIPE
puts "M7 strap of VDD put on the band at x 300 um"

write_db $::env(DAMAGED)
puts "damaged copy written to $::env(DAMAGED)"
