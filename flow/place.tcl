source flow/settings.tcl
source flow/common.tcl

open_stage 3_pins
set block [ord::get_db_block]
file mkdir $report_dir

# soft blockages at the channel mouths, when the placer packs them
if {$channel_mouth_depth > 0} {
  set macros [macros_in_row_order]
  set mouth_bottom [expr {[[[lindex $macros 0] getBBox] yMax] + [dbu $macro_halo]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set mouth [odb::dbBlockage_create $block [$box xMin] $mouth_bottom [$box xMax] \
      [expr {$mouth_bottom + [dbu $channel_mouth_depth]}]]
    $mouth setSoft
  }
}

global_placement -timing_driven -skip_io -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement -random_seed $place_seed

# Spares go in once the registers have settled, since improving the
# placement can move a register by 30 um, beyond the spares' reach.
source flow/spares.tcl
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_legality.rpt

global_connect
check_supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}
check_constraints $report_dir/place_check_setup.rpt

source flow/report_placed.tcl
save_stage 4_place
write_verilog $out_dir/4_place.v
