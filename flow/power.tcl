source flow/settings.tcl
source flow/common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Straps that a via stack joins to M8 are centred on one of the block's
# own M7 tracks, so that the stack's M7 landing stays off the top's tracks.
set m7_grid [$block findTrackGrid [$tech findLayer $top_layer]]
set m7_tracks [$m7_grid getGridX]
proc on_block_track {x} {
  foreach track $::m7_tracks {
    if {$track >= $x} {
      return $track
    }
  }
  error "no block M7 track right of $x"
}
set core [$block getCoreArea]

# logic band and the whole block
define_pdn_grid -name core -voltage_domains CORE -pins [list M9]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set first [on_block_track [expr {[$core xMin] + [dbu $band_m5_pitch] / 4}]]
add_pdn_stripe -grid core -layer M5 -width $band_m5_width -pitch $band_m5_pitch \
  -spacing [expr {$band_m5_pitch / 2 - $band_m5_width}] \
  -offset [um [expr {$first - [$core xMin]}]]
add_pdn_stripe -grid core -layer M6 -width $band_m6_width -pitch $band_m6_pitch \
  -spacing [expr {$band_m6_pitch / 2 - $band_m6_width}] -offset [expr {$band_m6_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -pitch $upper_pitch \
  -spacing [expr {$upper_pitch / 2 - $upper_width}] -offset [expr {$upper_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_width -pitch $upper_pitch \
  -spacing [expr {$upper_pitch / 2 - $upper_width}] -offset [expr {$upper_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_columns 1 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_cut_pitch

# Macros: a few M5 straps over the back of each macro, away from its pin
# edge. Each macro grid's halo reaches across its channel, which keeps the
# band's straps out of the channels.
set macros [macros_in_row_order]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  set box [$inst getBBox]
  set left [expr {$i == 0 ? [$core xMin] : ([$box xMin] + [[[lindex $macros [expr {$i - 1}]] getBBox] xMax]) / 2}]
  set right [expr {$i == [llength $macros] - 1 ? [$core xMax] : ([$box xMax] + [[[lindex $macros [expr {$i + 1}]] getBBox] xMin]) / 2}]
  set halo [list [um [expr {[$box xMin] - $left}]] 0 [um [expr {$right - [$box xMax]}]] $macro_halo]

  set span [expr {[dbu $macro_m5_pitch] * $macro_m5_count}]
  if {[lindex $macro_facing $i] eq "west"} {
    set start [expr {[$box xMax] - $span}]
  } else {
    set start [expr {[$box xMin] + [dbu $macro_m5_pitch] / 4}]
  }
  set name macro_$i
  define_pdn_grid -name $name -voltage_domains CORE -macro -halo $halo \
    -instances [list "^[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} [$inst getName]]\$"]
  add_pdn_stripe -grid $name -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] \
    -offset [um [expr {[on_block_track $start] - [$box xMin]}]] -number_of_straps $macro_m5_count
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_columns 1 -max_rows $stack_rows
}

file mkdir $report_dir
file delete $report_dir/grid_failed_vias.rpt
pdngen -failed_via_report $report_dir/grid_failed_vias.rpt
if {[file exists $report_dir/grid_failed_vias.rpt]} {
  error "pdngen could not make every via: $report_dir/grid_failed_vias.rpt"
}
check_supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

# The top's M7 tracks are obstructed over the whole die only now, because
# pdngen takes a landing that keeps exactly the minimum spacing to an
# obstruction as blocked.
set m7 [$tech findLayer $top_layer]
set pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set block_tracks [dict create]
foreach x $m7_tracks {
  dict set block_tracks $x 1
}
set top_tracks 0
for {set x [expr {[lindex $m7_tracks 0] % $pitch}]} {$x < [$die xMax]} {incr x $pitch} {
  if {[dict exists $block_tracks $x]} {
    continue
  }
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr top_tracks
}
puts "M7: $top_tracks tracks obstructed for the top level"

save_stage 2_grid
