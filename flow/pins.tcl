source flow/settings.tcl
source flow/common.tcl

open_stage 2_grid
set block [ord::get_db_block]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The sides take pins only beside the logic band, above the macro row and
# its halo, so that no port wire has to pass a macro.
set band_bottom [um [expr {[[[lindex [macros_in_row_order] 0] getBBox] yMax] + [dbu $macro_halo]}]]
set die_top [um [[$block getDieArea] yMax]]
set die_right [um [[$block getDieArea] xMax]]
set west [ports_matching $west_ports]
set east [ports_matching $east_ports]
set north [ports_matching $north_ports]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$die_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$die_top
set_io_pin_constraint -pin_names $north \
  -region top:[expr {[lindex $north_port_span 0] * $die_right}]-[expr {[lindex $north_port_span 1] * $die_right}]

set placed [llength [concat $west $east $north]]
set ports [llength [ports_matching *]]
if {$placed != $ports} {
  error "[expr {$ports - $placed}] ports belong to no side"
}

# A release's pins stay where the top level already meets them. The pin
# placer places them only for a block with no released pins.
if {$pin_positions eq ""} {
  place_pins -hor_layers $pin_layer_sides -ver_layers $pin_layer_north \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
} else {
  set stream [open $pin_positions]
  set kept {}
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "$pin_positions names $name, which is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    lappend kept $name
  }
  close $stream
  if {[llength $kept] != $ports} {
    error "$pin_positions places [llength $kept] of $ports ports"
  }
}

save_stage 3_pins
