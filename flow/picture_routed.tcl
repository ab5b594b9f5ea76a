source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $out_dir/$layout.def

# Cells and the wiring of M4 to M7. The supply straps and the dense lower
# layers would hide the cells.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 V7 M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -width 600 \
  -area [list 0 0 [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]] \
  $out_dir/$layout.png
exit
