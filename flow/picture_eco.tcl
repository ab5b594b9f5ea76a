source flow/settings.tcl

# the GUI's own exit returns status 0 and an error leaves the GUI waiting,
# so a failure leaves through the exit of a child interpreter
proc fail {message} {
  puts stderr "picture_eco: $message"
  flush stderr
  [interp create] eval {exit 1}
}

# patch report; a metal-only ECO marks the spares that it took
if {[file exists $out_dir/spares_taken.txt]} {
  set cells_file $out_dir/spares_taken.txt
  set patch_report $report_dir/eco_map.txt
} else {
  set cells_file $out_dir/8_patch.cells
  set patch_report $report_dir/eco_patch.txt
}
foreach file [list $cells_file $patch_report $out_dir/$layout.def] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set channel [open $cells_file]
set cell_names {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> name] && [string index $name 0] ne "#"} {
    lappend cell_names $name
  }
}
close $channel
if {[llength $cell_names] == 0} {
  fail "$cells_file names no cell"
}
set gate_names {}
set reroute_names {}
set reroute_count 0
set channel [open $patch_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(?:reconnected|moved) (\S+)/[^/\s]+ from } $line -> gate] && $gate ni $gate_names} {
    lappend gate_names $gate
  }
  regexp {^nets to reroute: (\d+) \(([^)]*)\)} $line -> reroute_count reroute_names
}
close $channel
if {[llength $gate_names] == 0} {
  fail "$patch_report reconnects no pin"
}
if {$reroute_count == 0 || $reroute_count != [llength $reroute_names]} {
  fail "$patch_report has no complete list of nets to reroute"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $out_dir/$layout.def

# bounding box of the marked cells
set block [ord::get_db_block]

# names read from a DEF keep the escapes of their brackets
proc def_name {name} {
  if {[$::block findInst $name] eq "NULL"} {
    return [string map {\[ \\\[ \] \\\]} $name]
  }
  return $name
}
set cell_names [lmap name $cell_names {def_name $name}]
set gate_names [lmap name $gate_names {def_name $name}]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set box_x0 Inf
set box_y0 Inf
set box_x1 -Inf
set box_y1 -Inf
foreach name [concat $cell_names $gate_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "cell $name is not in $layout.def"
  }
  set bounds [$inst getBBox]
  set box_x0 [expr {min($box_x0, double([$bounds xMin]) / $microns)}]
  set box_y0 [expr {min($box_y0, double([$bounds yMin]) / $microns)}]
  set box_x1 [expr {max($box_x1, double([$bounds xMax]) / $microns)}]
  set box_y1 [expr {max($box_y1, double([$bounds yMax]) / $microns)}]
}
foreach name $reroute_names {
  if {[$block findNet $name] eq "NULL"} {
    fail "net $name is not in $layout.def"
  }
}

# new cells red, reconnected clock gates magenta
foreach name $cell_names {
  gui::highlight_inst $name 4
}
foreach name $gate_names {
  gui::highlight_inst $name 3
}

# whole die with the layers of the routed picture
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $microns}]
set die_y1 [expr {double([$die yMax]) / $microns}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}

# the cells are under a pixel wide at this scale, and a ring glyph drawn as
# a label keeps its size in pixels, so it marks them at any die size
set center_x [expr {($box_x0 + $box_x1) / 2}]
set center_y [expr {($box_y0 + $box_y1) / 2}]
add_label -position [list $center_x $center_y] -anchor center -color red -size 40 -name eco_ring "\u25ef"
add_label -position [list [expr {$center_x + 22}] $center_y] -anchor "left center" -color white -size 14 \
  -name eco_name "ECO"
save_image -width 600 -area [list 0 0 $die_x1 $die_y1] $out_dir/${layout}_eco.png
gui::clear_labels

# zoom with every layer dimmed and only the marked cells drawn
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible true
    gui::set_display_controls "Layers/[$layer getName]" color "#60606060"
  }
}
foreach name $reroute_names {
  gui::highlight_net $name 1
}
foreach name $cell_names {
  set bounds [[$block findInst $name] getBBox]
  add_label -position [list [expr {double([$bounds xMin] + [$bounds xMax]) / 2 / $microns}] \
    [expr {double([$bounds yMin] + [$bounds yMax]) / 2 / $microns}]] -anchor center -color red -size 24 \
    -name ring_$name "\u25ef"
}
foreach name $gate_names {
  set bounds [[$block findInst $name] getBBox]
  add_label -position [list [expr {double([$bounds xMin] + [$bounds xMax]) / 2 / $microns}] \
    [expr {double([$bounds yMax]) / $microns}]] -anchor "bottom center" -color white -size 9 -name $name $name
}
set margin 15.0
set zoom_x0 [expr {max(0.0, $box_x0 - $margin)}]
set zoom_y0 [expr {max(0.0, $box_y0 - $margin)}]
set row 0
if {[file exists $out_dir/spares_taken.txt]} {
  set legend {yellow "rerouted nets" magenta "cells with moved pins" red "spares taken"}
} else {
  set legend {yellow "rerouted nets" magenta "reconnected clock gates" red "ECO cells"}
}
foreach {color text} $legend {
  add_label -position [list [expr {$zoom_x0 + 1}] [expr {$zoom_y0 + 1 + 1.2 * $row}]] -anchor "bottom left" \
    -color $color -size 12 -name legend_$row $text
  incr row
}
set zoom [list $zoom_x0 $zoom_y0 [expr {min($die_x1, $box_x1 + $margin)}] [expr {min($die_y1, $box_y1 + $margin)}]]
save_image -width 1200 -area $zoom $out_dir/${layout}_eco_zoom.png
exit
