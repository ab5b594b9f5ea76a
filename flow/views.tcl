source flow/settings.tcl
source flow/common.tcl
source flow/views_common.tcl

file mkdir $views_dir
copy_constraints_for_views

read_libraries
read_db $out_dir/$layout.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# netlist without fill and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v

# parasitics for both corners, from the kit's one set of extraction rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/$design.spef

# functional constraints, with the port budgets fixed to their reference
# registers, which needs the routed clock tree and its parasitics
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
set sdc_file [views_sdc func]
read_timing_setup
set_propagated_clock [all_clocks]
write_sdc -digits 4 $views_dir/$design.sdc

# abstract
set abstract $views_dir/abstract.lef
write_abstract_lef $abstract

# Supply pins are the M9 straps, which the grid made the supply ports, and the
# M8 straps, which reach the west and east edges.
set supply_shapes [dict create]
foreach net [list $power_net $ground_net] {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_shapes $net [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        dict lappend supply_shapes $net [list M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Every routing layer is blocked over the whole die but for the signal pins,
# with the layer's spacing around each, the supply pins, and on M7 the top
# level's tracks with the spacing on both sides. The obstructions are written
# with the layer's minimum width as their design rule width: as wide metal,
# which the block's wires are not, they would ask for the wide spacing and
# close every top level track and pin.
set openings [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend openings [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}
dict for {net shapes} $supply_shapes {
  foreach shape $shapes {
    dict lappend openings [lindex $shape 0] [lrange $shape 1 end]
  }
}
set m7 [$tech findLayer $top_layer]
set top_width [$m7 getWidth]
set top_space [$m7 getSpacing]
foreach x [top_tracks] {
  dict lappend openings $top_layer [list [expr {$x - $top_width / 2 - $top_space}] [$die yMin] \
    [expr {$x + $top_width / 2 + $top_space}] [$die yMax]]
}
set obstructions [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer M9] getRoutingLevel]} {
    continue
  }
  set name [$layer getName]
  set holes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
  dict set obstructions $name [rectangles_outside [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes]
}

# pins and size as written, supply pins and obstructions replaced
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set out [open $views_dir/$design.lef w]
puts $out "# $views_comment"
while {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set section ""
set replaced 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $supply_shapes $pin]} {
    set section supply
    puts $out $line
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE [expr {$pin eq $power_net ? "POWER" : "GROUND"}] ;"
    puts $out "    PORT"
    foreach layer {M9 M8} {
      puts $out "      LAYER $layer ;"
      foreach shape [dict get $supply_shapes $pin] {
        if {[lindex $shape 0] eq $layer} {
          puts $out "        RECT  [lef_rect [lrange $shape 1 end]] ;"
        }
      }
    }
    puts $out "    END"
    continue
  }
  if {$section eq "supply" && [regexp {^  END (\S+)$} $line]} {
    set section ""
  }
  if {$line eq "  OBS"} {
    set section obstructions
    set replaced 1
    puts $out $line
    dict for {layer rectangles} $obstructions {
      puts $out "    LAYER $layer DESIGNRULEWIDTH [lef_number [[$tech findLayer $layer] getWidth]] ;"
      foreach rectangle $rectangles {
        puts $out "     RECT  [lef_rect $rectangle] ;"
      }
    }
    continue
  }
  if {$section eq "obstructions" && $line eq "  END"} {
    set section ""
  }
  if {$section eq ""} {
    puts $out $line
  }
}
close $out
if {!$replaced} {
  error "$abstract has no obstructions to replace"
}
file delete $abstract
puts "abstract: [llength [top_tracks]] $top_layer tracks left to the top level"
