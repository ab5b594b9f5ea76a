source flow/settings.tcl
source flow/common.tcl

read_db $out_dir/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# llr_valid moved from the west edge to the south edge, on its own layer
set bterm [$block findBTerm llr_valid]
if {$bterm eq "NULL"} {
  error "no port llr_valid"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {[$die xMin] + [$die dx] / 4}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
puts "llr_valid moved to [um $x] [um [$die yMin]]"
write_db $out_dir/4_place.odb
