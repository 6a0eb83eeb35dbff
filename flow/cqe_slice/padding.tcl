# Slice placement padding

source flow/cqe_slice/selects.tcl

# Pad the read selects by one site on each side
# Most of them are OA222 and OA22 cells with five to seven M1 pins, and two of them abutting leave the
# detailed router too few M2 tracks to reach every pin. Legalization keeps the padding only in its own
# session, so each stage that legalizes sets it again.
set select_names [lmap inst [read_select_cells] {$inst getName}]
set_placement_padding -instances $select_names -left 1 -right 1
puts "Padded [llength $select_names] read select cells"
