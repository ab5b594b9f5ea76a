source flow/settings.tcl

# the GUI's own exit returns status 0 and an error leaves the GUI waiting,
# so a failure leaves through the exit of a child interpreter
proc fail {message} {
  puts stderr "picture_spares: $message"
  flush stderr
  [interp create] eval {exit 1}
}

if {![file readable $out_dir/$layout.def]} {
  fail "$out_dir/$layout.def is missing"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $out_dir/$layout.def

# cluster centres from the spares themselves
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} {
    continue
  }
  set bounds [$inst getBBox]
  dict lappend sums $cluster [list [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $microns}] \
    [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 / $microns}]]
  gui::highlight_inst [$inst getName] 4
}
if {[dict size $sums] == 0} {
  fail "no spare cells in $layout.def"
}

set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $microns}]
set die_y1 [expr {double([$die yMax]) / $microns}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}

# a ring and a name for each cluster
dict for {cluster points} $sums {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  add_label -position [list $x $y] -anchor center -color red -size 18 -name ring_$cluster "\u25ef"
  add_label -position [list $x [expr {$y + 2.5}]] -anchor "bottom center" -color white -size 8 -name name_$cluster $cluster
}
add_label -position [list 2 [expr {$die_y1 - 2}]] -anchor "top left" -color red -size 14 -name legend \
  "[dict size $sums] spare clusters"
save_image -width 1400 -area [list 0 0 $die_x1 $die_y1] $out_dir/${layout}_spares.png
exit
