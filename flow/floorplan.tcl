source flow/settings.tcl
source flow/common.tcl

read_physical_libraries
read_libraries
read_verilog $netlist
link_design $design
read_timing_setup
set block [ord::get_db_block]
file mkdir $report_dir

# cell area as it will be once the flops are swapped for scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# macro row: pin edges face each other across a channel, backs abut
set macros [macros_in_row_order]
if {[llength $macros] != [llength $macro_facing]} {
  error "found [llength $macros] macros of $macro_master, the row plans [llength $macro_facing]"
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

set offsets {}
set x [expr {[lindex $macro_facing 0] eq "west" ? $channel_width : 0.0}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  lappend offsets $x
  set x [expr {$x + $macro_width}]
  set next [lindex $macro_facing [expr {$i + 1}]]
  if {[lindex $macro_facing $i] eq "east" || $next eq "west"} {
    set x [snap_up [expr {$x + $channel_width}] $site_width]
  }
}
set row_width [snap_up $x $site_width]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$row_width > $core_width + 1e-6} {
  error [format "the macro row takes %.3f um, the core is %.3f um wide" $row_width $core_width]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks
source $platform_dir/openRoad/make_tracks.tcl

# the top level owns one M7 track in three, so the block gets only the other two
set m7 [[ord::get_db_tech] findLayer $top_layer]
set m7_pitch [$m7 getPitch]
set m7_grid [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_rows [$m7_grid getGridY]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
set die_right [[$block getDieArea] xMax]
set die_top [[$block getDieArea] yMax]
set period [expr {$top_track_period * $m7_pitch}]
for {set k 0} {$k < $top_track_period} {incr k} {
  if {$k == $top_track_index} {
    continue
  }
  set start [expr {$m7_origin + $k * $m7_pitch}]
  $m7_grid addGridPatternX $start [expr {($die_right - $start) / $period + 1}] $period
}
$m7_grid addGridPatternY [lindex $m7_rows 0] [llength $m7_rows] [expr {[lindex $m7_rows 1] - [lindex $m7_rows 0]}]

# macros flush with the south core edge, in data-flow order
foreach inst $macros offset $offsets facing $macro_facing {
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$core_margin + $offset}] $core_margin]
  set box [$inst getBBox]
  puts [format "macro %-40s %s at %.3f %.3f, pins %s" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] $facing]
}

# macros inside the core, apart and on the manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set previous_right [$core xMin]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] < $previous_right ||
      [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is off the grid, outside the core or on its neighbour"
  }
  set previous_right [$box xMax]
}

# channels stay free of cells up to the halo above the row
set row_top [expr {[[[lindex $macros 0] getBBox] yMax] + [dbu $macro_halo]}]
set edges [list [$core xMin]]
foreach inst $macros {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  if {$right > $left} {
    odb::dbBlockage_create $block $left [$core yMin] $right $row_top
    puts [format "channel %.3f to %.3f um" [um $left] [um $right]]
  }
}

# The band of the macro row holds no cells, so the netlist must fit in the
# rest of the core at the placer's density.
set free_area [expr {[um [$core dx]] * ([um [$core yMax]] - [um $row_top])}]
set used_pct [expr {100.0 * $cell_area / $free_area}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2 after scan swap, macros %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "cells take %.1f%% of the %.0f um2 above the macro row, the placer's density is %.0f%%" \
  $used_pct $free_area [expr {100.0 * $place_density}]]
if {$used_pct > 100.0 * $place_density} {
  error [format "the netlist does not fit the outline: cells take %.1f%% of the area above the macro row, over the placer's density of %.0f%%" \
    $used_pct [expr {100.0 * $place_density}]]
}

# scan flops replace the plain ones before anything is placed
source flow/scan_swap.tcl

# Endpoints wait for the chains to be stitched, since each scan input is
# open until then.
check_constraints $report_dir/floorplan_check_setup.rpt \
  -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

# taps; row pieces under the minimum width, as in the channels, are dropped
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

report_design_area
save_stage 1_floorplan
