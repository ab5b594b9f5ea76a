source flow/settings.tcl
source flow/common.tcl

read_db $out_dir/1_floorplan.odb
set block [ord::get_db_block]

# The core grows by 5% in height, as it would if the floorplan still sized it
# from a netlist with 5% more cell area at 52% utilization.
set die [$block getDieArea]
set grown [expr {round([$die dy] * 1.05)}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] $grown]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $grown - [$die yMax]}]]
puts [format "die %.3f x %.3f um" [um [$die dx]] [um $grown]]
write_db $out_dir/1_floorplan.odb
