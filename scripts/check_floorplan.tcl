source flow/settings.tcl
source flow/common.tcl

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

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# The frozen outline, and utilization as the floorplan defines it (cells,
# after the scan swap, and macros over the core) as a figure. One session
# reads one database, so this part runs on its own.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
  read_db $out_dir/1_floorplan.odb
  set block [ord::get_db_block]
  set used 0.0
  set plain 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set used [expr {$used + [area_of [$inst getMaster]]}]
    }
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
      incr plain
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  lassign $die_size die_width die_height
  set die [$block getDieArea]
  result [expr {[$die dx] == [dbu $die_width] && [$die dy] == [dbu $die_height]}] outline \
    [format "die %.3f x %.3f um, frozen at %.3f x %.3f um; utilization %.2f%% at the floorplan" \
      [um [$die dx]] [um [$die dy]] $die_width $die_height $utilization]
  result [expr {$plain == 0}] scan_swap "$plain flops without a scan twin in place"
  finish
}

# the rest holds the placed design
read_db $out_dir/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# macro row
set macros [macros_in_row_order]
result [expr {[llength $macros] == [llength $macro_facing]}] macro_count \
  "[llength $macros] of $macro_master, [llength $macro_facing] planned"
set previous ""
set grid [$tech getManufacturingGrid]
set m4_pitch [[$tech findLayer M4] getPitch]
foreach inst $macros facing $macro_facing {
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  result [expr {[$inst getOrient] eq $orientation}] orientation "$name is [$inst getOrient], pins $facing"
  result [expr {[$box yMin] == [$core yMin]}] south_edge "$name at y [um [$box yMin]]"
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && ([$box yMin] - [$die yMin]) % $m4_pitch == 0}] \
    on_grid "$name pins on the M4 tracks"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed "$name [$inst getPlacementStatus]"
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set facing_pins [expr {$previous_facing eq "east" || $facing eq "west"}]
    set want [expr {$facing_pins ? $channel_width : 0.0}]
    result [expr {$gap >= $want && $gap < $want + 0.5}] order \
      [format "%s east of %s by %.3f um, %s" $name [$previous getName] $gap [expr {$facing_pins ? "a channel" : "backs abut"}]]
  }
  set previous $inst
  set previous_facing $facing
}

# channels and halos: no rows and no cells
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [dbu $macro_halo]}] [$box yMin] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set left [expr {$i == 0 ? [$core xMin] : [[[lindex $macros [expr {$i - 1}]] getBBox] xMax]}]
  set right [[[lindex $macros $i] getBBox] xMin]
  if {$right > $left} {
    lappend keepouts [list $left [$core yMin] $right [expr {[[[lindex $macros $i] getBBox] yMax] + [dbu $macro_halo]}]]
  }
}
set last [[[lindex $macros end] getBBox] xMax]
if {[$core xMax] > $last} {
  lappend keepouts [list $last [$core yMin] [$core xMax] [expr {[[[lindex $macros end] getBBox] yMax] + [dbu $macro_halo]}]]
}
proc overlaps {box keepout} {
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set bad_rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    incr bad_rows [overlaps [$row getBBox] $keepout]
  }
}
result [expr {$bad_rows == 0}] rowless_keepouts "$bad_rows rows reach into channels or halos"
set bad_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    incr bad_cells [overlaps [$inst getBBox] $keepout]
  }
}
result [expr {$bad_cells == 0}] empty_keepouts "$bad_cells cells in channels or halos"

# pin sides
set sides [dict create]
set band_bottom [expr {[[[lindex $macros 0] getBBox] yMax] + [dbu $macro_halo]}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {patterns edge} [list $west_ports west $east_ports east $north_ports north] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_bottom}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_bottom}]}
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
    default {set ok 0}
  }
  if {!$ok || $layer ni [list $pin_layer_sides $pin_layer_north]} {
    result 0 pin_side "$name on $layer at [um [$box xMin]] [um [$box yMin]], planned [expr {$side eq "" ? "nowhere" : $side}]"
  } else {
    dict incr sides $side
  }
}
result [expr {[dict size $sides] == 3}] pin_sides "ports by side: $sides"

# routing layers: M7 left one track in three, nothing signal above M7
set m7 [$tech findLayer $top_layer]
set pitch [$m7 getPitch]
set tracks [[$block findTrackGrid $m7] getGridX]
set own [dict create]
foreach x $tracks {
  dict set own [expr {$x % ($top_track_period * $pitch)}] 1
}
result [expr {[dict size $own] == $top_track_period - 1 && $signal_layer_high eq $top_layer}] m7_tracks \
  "block tracks in [dict size $own] of $top_track_period places, signals up to $signal_layer_high"
set obstructed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    incr obstructed
  }
}
set top_tracks [expr {([$die dx] / $pitch + 1) - [llength $tracks]}]
result [expr {$obstructed >= $top_tracks - 1 && $obstructed <= $top_tracks + 1}] m7_top_tracks \
  "$obstructed M7 obstructions over the whole height for about $top_tracks tracks of the top"
set period [expr {$top_track_period * $pitch}]
set residues [lsort -unique [lmap x $tracks {expr {$x % $period}}]]
set top_residue ""
for {set k 0} {$k < $top_track_period} {incr k} {
  set residue [expr {([lindex $residues 0] + $k * $pitch) % $period}]
  if {$residue ni $residues} {
    set top_residue $residue
  }
}
set half_width [expr {[$m7 getWidth] / 2}]
set on_top 0
set supply_shapes 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set x [lindex [$sbox getViaXY] 0]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
      foreach box $boxes {
        lassign $box x0 x1
        incr supply_shapes
        set track [expr {$x0 - (($x0 - $top_residue) % $period + $period) % $period}]
        for {} {$track - $half_width < $x1} {incr track $period} {
          if {$track + $half_width > $x0} {
            incr on_top
            break
          }
        }
      }
    }
  }
}
result [expr {$top_residue ne "" && $on_top == 0}] m7_supply_on_block_tracks \
  "$on_top of $supply_shapes M7 supply shapes touch a track of the top"

set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$m7 getRoutingLevel]} {
          incr high
        }
      }
    }
  }
}
result [expr {$high == 0}] signal_pins_below_m8 "$high signal pin shapes above $top_layer"

# scan chains, traced from each scan_in through the flops to its scan_out
# the next scan input or output port behind a net, through buffers that
# the repair may have put in
proc follow {net} {
  set nets [list $net]
  set ports {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        set inputs 0
        set output ""
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            incr inputs
          } elseif {[$term isOutputSignal]} {
            set output [$term getNet]
          }
        }
        if {$inputs == 1 && $output ne "" && $output ne "NULL" && ![[$inst getMaster] isSequential]} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  if {[llength $ports] == 1} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

set chain_count [expr {$scan_chains_core + 1}]
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set domain [expr {$chain == $scan_chain_apb ? $test_clock : $core_clock}]
  set length 0
  set wrong 0
  set end ""
  set step [follow [$bterm getNet]]
  while {[lindex $step 0] eq "flop" && $length < 100000} {
    set flop [lindex $step 1]
    incr length
    if {[lindex [clock_path [$flop findITerm CLK]] 0] ne $domain} {
      incr wrong
    }
    set step [follow [[$flop findITerm QN] getNet]]
  }
  set end [lindex $step 1]
  set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $wrong == 0}]
  result $ok chain_$chain "$length flops of $domain, $wrong of another clock, ends at '$end'"
  if {$chain != $scan_chain_apb} {
    lappend lengths $length
  }
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  incr flops [is_scan_flop $inst]
}
result [expr {$chained == $flops}] chain_cover "$chained of $flops scan flops on the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {$longest > 0 && 100.0 * ($longest - $shortest) / $longest <= $scan_balance_pct}] chain_balance \
  "core chains of $shortest to $longest flops, within $scan_balance_pct% planned"

finish
