source flow/settings.tcl
source flow/common.tcl
source flow/views_common.tcl

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc sample {items} {
  if {[llength $items] == 0} {
    return none
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# Pins and obstructions of the abstract in database units, the latter on the
# given layers or on all: {size {WIDTH HEIGHT} pins {NAME {use USE direction
# DIRECTION shapes {{LAYER X0 Y0 X1 Y1} ...}}} obstructions {LAYER {BOX ...}}
# rule_widths {LAYER WIDTH}}
proc read_abstract {path {layers {}}} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set abstract [dict create size {} pins {} obstructions {} rule_widths {}]
  set units 0
  set pin ""
  set layer ""
  set in_obstructions 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      DATABASE {
        set units [lindex $words 2]
      }
      SIZE {
        dict set abstract size [list [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set abstract pins $pin [dict create use SIGNAL direction "" shapes {}]
      }
      USE {
        if {$pin ne ""} {
          dict set abstract pins $pin use [lindex $words 1]
        }
      }
      DIRECTION {
        if {$pin ne ""} {
          dict set abstract pins $pin direction [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
        if {$in_obstructions && [lindex $words 2] eq "DESIGNRULEWIDTH"} {
          dict set abstract rule_widths $layer [expr {round([lindex $words 3] * $units)}]
        }
      }
      RECT {
        set box [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
        if {$in_obstructions} {
          if {[llength $layers] == 0 || $layer in $layers} {
            dict lappend obstructions_found $layer $box
          }
        } elseif {$pin ne ""} {
          set shapes [dict get $abstract pins $pin shapes]
          lappend shapes [list $layer {*}$box]
          dict set abstract pins $pin shapes $shapes
        }
      }
      OBS {
        set in_obstructions 1
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        } elseif {[llength $words] == 1 && $in_obstructions} {
          set in_obstructions 0
        }
      }
    }
  }
  if {$units == 0 || [dict get $abstract size] eq ""} {
    error "$path: no units or size"
  }
  if {[info exists obstructions_found]} {
    dict set abstract obstructions $obstructions_found
  }
  return $abstract
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc signal_pins {abstract} {
  set names {}
  dict for {name pin} [dict get $abstract pins] {
    if {[dict get $pin use] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort $names]
}

set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views_dir/$design.lef"}]
set check_dir $views_dir/check
file mkdir $check_dir
set abstract [read_abstract $lef_file]
set part $::env(VIEWS_CHECK)

# abstract against the routed database
if {$part eq "layout"} {
  read_db $out_dir/$layout.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set width [$die xMax]
  set height [$die yMax]

  result [expr {[dict get $abstract size] eq [list [$die dx] [$die dy]] && [$die xMin] == 0 && [$die yMin] == 0}] size \
    "[lef_rect [concat 0 0 [dict get $abstract size]]] against the die [lef_rect $die_box]"

  # signal pins
  set database_pins {}
  set shape_faults {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lappend database_pins $name
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $abstract pins $name] || [lsort [dict get $abstract pins $name shapes]] ne [lsort $shapes]} {
      lappend shape_faults $name
    }
  }
  set missing {}
  set extra {}
  foreach name $database_pins {
    if {$name ni [signal_pins $abstract]} {
      lappend missing $name
    }
  }
  foreach name [signal_pins $abstract] {
    if {$name ni $database_pins} {
      lappend extra $name
    }
  }
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] pins \
    "[llength [signal_pins $abstract]] signal pins, [llength $database_pins] in the layout; missing [sample $missing]; extra [sample $extra]"
  result [expr {[llength $shape_faults] == 0}] pin_shapes "[llength $shape_faults] pins differ from the layout's: [sample $shape_faults]"

  # each pin on the edge that the floorplan gives its group
  set misplaced {}
  foreach name [signal_pins $abstract] {
    set side ""
    foreach {edge patterns} [list west $west_ports east $east_ports north $north_ports] {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set shapes [dict get $abstract pins $name shapes]
    if {[llength $shapes] == 0} {
      lappend misplaced "$name (no shape)"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set touches [dict create west [expr {$x0 == 0}] east [expr {$x1 == $width}] north [expr {$y1 == $height}]]
      if {$side eq "" || ![dict get $touches $side]} {
        lappend misplaced "$name ($side)"
      }
    }
  }
  result [expr {[llength $misplaced] == 0}] pin_edges "[llength $misplaced] pins off their edge: [sample $misplaced]"

  # supply pins
  foreach {net use} [list $power_net POWER $ground_net GROUND] {
    set expected {}
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend expected [list M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set found [expr {[dict exists $abstract pins $net] ? [dict get $abstract pins $net shapes] : {}}]
    set layers [lsort -unique [lmap shape $found {lindex $shape 0}]]
    set ok [expr {[dict exists $abstract pins $net] && [dict get $abstract pins $net use] eq $use
      && [lsort $found] eq [lsort $expected] && $layers eq {M8 M9}}]
    result $ok supply_$net "[llength $found] shapes on [join $layers {, }], [llength $expected] straps in the layout"
  }

  # Each layer is free only where a pin, a supply strap or a top level track
  # asks for it, and each pin is free of obstructions.
  set openings [dict create]
  dict for {name pin} [dict get $abstract pins] {
    foreach shape [dict get $pin shapes] {
      lassign $shape layer x0 y0 x1 y1
      set space [expr {[dict get $pin use] in {POWER GROUND} ? 0 : [[$tech findLayer $layer] getSpacing]}]
      dict lappend openings $layer [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }
  }
  set tracks [top_tracks]
  set m7 [$tech findLayer $top_layer]
  set half_width [expr {[$m7 getWidth] / 2}]
  set corridors [lmap x $tracks {
    list [expr {$x - $half_width - [$m7 getSpacing]}] [$die yMin] [expr {$x + $half_width + [$m7 getSpacing]}] [$die yMax]
  }]
  dict set openings $top_layer $corridors
  set layer_faults {}
  set covered_pins {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer M9] getRoutingLevel]} {
      continue
    }
    set name [$layer getName]
    set obstructions [expr {[dict exists $abstract obstructions $name] ? [dict get $abstract obstructions $name] : {}}]
    set allowed [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
    set free [rectangles_outside $die_box $obstructions]
    foreach box $free {
      set ok 0
      foreach opening $allowed {
        if {[inside $box $opening]} {
          set ok 1
          break
        }
      }
      if {!$ok} {
        lappend layer_faults "$name [lef_rect $box]"
      }
    }
    dict for {pin_name pin} [dict get $abstract pins] {
      foreach shape [dict get $pin shapes] {
        if {[lindex $shape 0] ne $name} {
          continue
        }
        foreach obstruction $obstructions {
          if {[overlaps [lrange $shape 1 end] $obstruction]} {
            lappend covered_pins $pin_name
            break
          }
        }
      }
    }
  }
  set wide {}
  dict for {name boxes} [dict get $abstract obstructions] {
    set minimum [[$tech findLayer $name] getWidth]
    if {![dict exists $abstract rule_widths $name] || [dict get $abstract rule_widths $name] != $minimum} {
      lappend wide $name
    }
  }
  result [expr {[llength $wide] == 0}] rule_width \
    "[llength $wide] layers whose obstructions would count as wide metal, not at the layer's minimum width: [sample $wide]"
  result [expr {[llength $layer_faults] == 0}] obstructions "[llength $layer_faults] free areas that no pin or top track asks for: [sample $layer_faults]"
  result [expr {[llength $covered_pins] == 0}] pins_open "[llength $covered_pins] pins under an obstruction: [sample $covered_pins]"

  # M7: free exactly over each top level track and its spacing on both sides,
  # from the bottom of the die to its top
  set m7_obstructions [expr {[dict exists $abstract obstructions $top_layer] ? [dict get $abstract obstructions $top_layer] : {}}]
  set free [lsort [rectangles_outside $die_box $m7_obstructions]]
  set expected [lsort [lmap corridor $corridors {
    lassign $corridor x0 y0 x1 y1
    list [expr {max($x0, [$die xMin])}] $y0 [expr {min($x1, [$die xMax])}] $y1
  }]]
  set matched 0
  foreach box $free {
    if {$box in $expected} {
      incr matched
    }
  }
  result [expr {$free eq $expected}] top_tracks \
    "[llength $free] free areas on $top_layer, [llength $tracks] top level tracks, $matched of them free over the full height with spacing on both sides"

  # the layout's own obstructions stand on the same tracks
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $top_layer} {
      lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  result [expr {[lsort -integer $blocked] eq $tracks}] layout_blockage \
    "[llength $blocked] $top_layer blockages in the layout, on the top level's tracks: [expr {[lsort -integer $blocked] eq $tracks ? "all" : "not all"}]"

  # the block's own M7 metal lies under the obstruction
  write_abstract_lef -bloat_factor 0 $check_dir/metal.lef
  set metal [read_abstract $check_dir/metal.lef [list $top_layer]]
  file delete $check_dir/metal.lef
  set blockage_boxes [lmap x $tracks {list [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]}]
  set exposed {}
  set shapes 0
  foreach box [dict get $metal obstructions $top_layer] {
    if {$box in $blockage_boxes} {
      continue
    }
    incr shapes
    foreach corridor $corridors {
      if {[overlaps $box $corridor]} {
        lappend exposed [lef_rect $box]
        break
      }
    }
  }
  result [expr {$shapes > 0 && [llength $exposed] == 0}] block_metal \
    "$shapes $top_layer shapes of the block, [llength $exposed] reach into a top level track's spacing: [sample $exposed]"
  finish
}

# netlist, parasitics and constraints read back into the timer
if {$part eq "netlist"} {
  read_libraries
  read_verilog $views_dir/$design.v
  link_design $design

  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set lef_pins [signal_pins $abstract]
  set missing [lmap name $ports {expr {$name in $lef_pins ? [continue] : $name}}]
  set extra [lmap name $lef_pins {expr {$name in $ports ? [continue] : $name}}]
  result [expr {[llength $missing] == 0 && [llength $extra] == 0}] ports \
    "[llength $ports] ports in the netlist, [llength $lef_pins] signal pins in the abstract; not in the abstract [sample $missing]; not in the netlist [sample $extra]"
  set turned {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [dict get {input INPUT output OUTPUT inout INOUT} [get_property $port direction]]
    if {[dict exists $abstract pins $name] && [dict get $abstract pins $name direction] ne $direction} {
      lappend turned $name
    }
  }
  result [expr {[llength $turned] == 0}] directions "[llength $turned] pins differ in direction: [sample $turned]"

  set physical [concat $fill_masters [list $tap_master]]
  set left 0
  foreach master $physical {
    incr left [llength [get_cells -quiet -filter "ref_name == $master" *]]
  }
  result [expr {$left == 0}] physical_cells "$left fill or tap cells in the netlist, [llength [get_cells *]] cells"

  sta::redirect_string_begin
  set failed_read [catch {read_spef $views_dir/$design.spef} message]
  set messages [sta::redirect_string_end]
  set complaints [regexp -all -line {^.*(WARNING|ERROR).*$} $messages]
  result [expr {!$failed_read && $complaints == 0}] spef_read \
    "[expr {$failed_read ? $message : "read"}], $complaints warnings or errors"

  # A driver without parasitics is only allowed on a net with no load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set loaded {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr unannotated
    set pin [get_pins $name]
    if {$pin eq "" || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend loaded $name
    }
  }
  set nets 0
  foreach net [get_nets *] {
    incr nets
  }
  result [expr {[llength $loaded] == 0 && [regexp {Found 0 partially} $report]}] spef_annotation \
    "$nets nets, $unannotated drivers without parasitics, of them [llength $loaded] with loads: [sample $loaded]"

  set file [open $views_dir/$design.sdc]
  set constraints [read $file]
  close $file
  set held [expr {[regexp -line {^set_case_analysis 0 \[get_ports \{scan_en\}\]} $constraints]
    && [regexp -line {^set_case_analysis 0 \[get_ports \{test_mode\}\]} $constraints]}]
  result [expr {$held && ![regexp {set_driving_cell} $constraints]}] sdc_mode \
    "scan_en and test_mode held at 0: [expr {$held ? "yes" : "no"}], set_driving_cell: [expr {[regexp {set_driving_cell} $constraints] ? "present" : "absent"}]"
  sta::redirect_string_begin
  set failed_read [catch {read_sdc $views_dir/$design.sdc} message]
  set messages [sta::redirect_string_end]
  set complaints [regexp -all -line {^.*(WARNING|ERROR).*$} $messages]
  result [expr {!$failed_read && $complaints == 0}] sdc_read "[expr {$failed_read ? $message : "read"}], $complaints warnings or errors"

  sta::redirect_string_begin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set text [sta::redirect_string_end]
  set worst [dict create]
  foreach {-> side value} [regexp -all -inline -line {^worst slack (max|min) (\S+)$} $text] {
    dict set worst $side $value
  }
  if {[dict size $worst] != 2} {
    error "no worst slack in the report: $text"
  }
  puts "note: at SS on the netlist, parasitics and constraints, worst slack [dict get $worst max] ps setup and [dict get $worst min] ps hold"

  # the outputs and the inputs that reach a register, for the models' part
  set reference [open $check_dir/netlist_ss.txt w]
  foreach port [get_ports -filter "direction == output" *] {
    puts $reference "output [get_full_name $port]"
  }
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in [list $core_clock $test_clock] || [llength [get_fanout -from $port -endpoints_only]] == 0} {
      continue
    }
    puts $reference "input $name"
  }
  close $reference
  finish
}

# Each timing model is read back at its corner and timed in a wrapper.
# Their timing against the block's is compared before this check.
proc arrival_span {text} {
  set early ""
  set late ""
  foreach {-> low high} [regexp -all -inline {(-?[\d.]+):(-?[\d.]+)} $text] {
    set early [expr {$early eq "" ? $low : min($early, $low)}]
    set late [expr {$late eq "" ? $high : max($late, $high)}]
  }
  return [list $early $late]
}

if {$part eq "models"} {
  set file [open $check_dir/netlist_ss.txt]
  set reference [split [string trim [read $file]] "\n"]
  close $file
  set timed_inputs {}
  set outputs {}
  foreach line $reference {
    if {[regexp {^output (\S+)$} $line -> name]} {
      lappend outputs $name
    } elseif {[regexp {^input (\S+)$} $line -> name]} {
      lappend timed_inputs $name
    }
  }

  define_corners ss ff
  foreach corner {ss ff} {
    read_liberty -corner $corner $views_dir/${design}_$corner.lib
  }
  set lef_pins [signal_pins $abstract]
  foreach corner {ss ff} {
    set library ${design}_$corner
    set cell [get_lib_cells -quiet $library/$design]
    set pins {}
    if {$cell ne ""} {
      foreach pin [get_lib_pins $library/$design/*] {
        if {![$pin is_pwr_gnd]} {
          lappend pins [$pin name]
        }
      }
    }
    set pins [lsort $pins]
    result [expr {$cell ne "" && $pins eq $lef_pins}] model_pins_$corner \
      "cell $design in $library: [expr {$cell eq "" ? "missing" : "[llength $pins] pins"}], [llength $lef_pins] signal pins in the abstract"

    set roles [dict create]
    if {$cell ne ""} {
      foreach arcs [$cell timing_arc_sets] {
        dict lappend roles [[$arcs to] name] [$arcs role]
      }
    }
    set unchecked {}
    foreach name $timed_inputs {
      if {![dict exists $roles $name] || "setup" ni [dict get $roles $name] || "hold" ni [dict get $roles $name]} {
        lappend unchecked $name
      }
    }
    set undriven {}
    foreach name $outputs {
      if {![dict exists $roles $name] || "Reg Clk to Q" ni [dict get $roles $name]} {
        lappend undriven $name
      }
    }
    result [expr {[llength $unchecked] == 0 && [llength $undriven] == 0}] model_arcs_$corner \
      "[llength $timed_inputs] inputs reach registers, [llength $unchecked] of them without setup and hold checks: [sample $unchecked]; [llength $outputs] outputs, [llength $undriven] without an arc from a clock: [sample $undriven]"
  }

  # clock insertion that each model offers the top level's tree, at an ideal
  # clock edge
  foreach corner {ss ff} {
    set file [open $views_dir/${design}_$corner.lib]
    set text [read $file]
    close $file
    foreach clock [list $core_clock $test_clock] {
      set start [string first "pin(\"$clock\")" $text]
      set pin_text [string range $text $start [string first "\n    pin(" $text [expr {$start + 1}]]]
      set insertion {}
      foreach side {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-\d.]+)} $side]
        if {[regexp $pattern $pin_text -> value]} {
          lappend insertion $value
        }
      }
      result [expr {[llength $insertion] == 2}] insertion_${corner}_$clock \
        "[expr {[llength $insertion] == 2 ? "[lindex $insertion 0] to [lindex $insertion 1] ps" : "no clock tree path arcs"}] from $clock to the registers"
    }
  }

  # wrapper with the block as one cell
  write_wrapper $check_dir/wrapper.v [lmap name $lef_pins {list $name [dict get $abstract pins $name direction]}]
  read_verilog $check_dir/wrapper.v
  link_design ${design}_wrapper
  create_clock -name $core_clock -period 1000 [get_ports $core_clock]
  create_clock -name $test_clock -period 5000 [get_ports $test_clock]
  set_propagated_clock [all_clocks]
  set file [open $views_dir/$design.sdc]
  foreach {-> load name} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} [read $file]] {
    set_load $load [get_ports $name]
  }
  close $file

  set slower {}
  foreach name $outputs {
    set late {}
    foreach corner {ss ff} {
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 3 [get_ports $name]
      dict set late $corner [lindex [arrival_span [sta::redirect_string_end]] 1]
    }
    if {[dict get $late ss] eq "" || [dict get $late ff] eq "" || [dict get $late ff] >= [dict get $late ss]} {
      lappend slower $name
    }
  }
  result [expr {[llength $slower] == 0}] model_corners \
    "[llength $slower] of [llength $outputs] outputs arrive no earlier at FF than at SS: [sample $slower]"
  finish
}

error "VIEWS_CHECK is layout, netlist or models, not $part"
