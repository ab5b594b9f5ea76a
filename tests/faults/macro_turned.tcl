source flow/settings.tcl
source flow/common.tcl

read_db $out_dir/4_place.odb

# lane 3's memory mirrored in place, so that its pins face the wrong way
set inst [lindex [macros_in_row_order] 4]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
$inst setLocation $x $y
$inst setPlacementStatus $status
puts "[$inst getName] turned to [$inst getOrient] at [um $x] [um $y]"
write_db $out_dir/4_place.odb
