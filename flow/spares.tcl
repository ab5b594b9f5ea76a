set block [ord::get_db_block]
set db [ord::get_db]

# registers and clock gates as placement left them
set sinks_file $report_dir/spare_sinks.txt
set stream [open $sinks_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "%s %.3f %.3f" [$inst getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $stream

# Leaf gates of the core clock, which drive flops, clock the spare flops:
# clocked there, they stay timed, and their clocks stop with the gate's.
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  if {[lindex [clock_path [$inst findITerm CLK]] 0] ne $core_clock} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set drives_flop 0
  foreach iterm [$gated getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$load isSequential] && [$load findMTerm GCLK] eq "NULL"} {
      set drives_flop 1
      break
    }
  }
  if {$drives_flop} {
    set box [$inst getBBox]
    lappend leaf_gates [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gated]
  }
}
if {[llength $leaf_gates] == 0} {
  error "no leaf clock gate of $core_clock for the spare flops"
}

proc nearest_gate {x y} {
  set best ""
  foreach gate $::leaf_gates {
    lassign $gate gate_x gate_y net
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set clusters_file $out_dir/spare_clusters.txt
puts [exec python3 scripts/spare_plan.py $sinks_file $clusters_file \
  --per-cluster $spare_sinks_per_cluster --reach $spare_reach_placed --seed $place_seed]

# each cluster in two rows about its centre, for the legalizer to settle
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [dbu 0.108]
set tie_master [$db findMaster $spare_tie]
set masters {}
foreach {name count} $spare_kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [list $master $index]
  }
}
set half [expr {([llength $masters] + 2) / 2}]
set spare_count 0

set stream [open $clusters_file]
while {[gets $stream line] >= 0} {
  lassign $line cluster x y
  set prefix $spare_prefix$cluster
  set clock_net [nearest_gate [dbu $x] [dbu $y]]
  set tie_net [odb::dbNet_create $block ${prefix}_low]

  set row [expr {int(([dbu $y] - [$core yMin]) / $row_height)}]
  set row [expr {min($row, int([$core dy] / $row_height) - 2)}]
  set placed_in_row 0
  set width 0
  foreach item [concat [list [list $tie_master tie]] $masters] {
    incr width [expr {[[lindex $item 0] getWidth] + $gap}]
  }
  set left [expr {max([$core xMin], [dbu $x] - $width / 4)}]
  set cursor $left

  foreach item [concat [list [list $tie_master tie]] $masters] {
    lassign $item master index
    set base [regsub {_ASAP7_75t_.*$} [$master getName] {}]
    set name [expr {$index eq "tie" ? "${prefix}_tie" : "${prefix}_${base}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    if {$placed_in_row == $half} {
      incr row
      set cursor $left
    }
    $inst setLocation [expr {min($cursor, [$core xMax] - [$master getWidth])}] \
      [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [expr {[$master getWidth] + $gap}]
    incr placed_in_row

    # A flop with a tied clock is an unclocked register to the timer. The
    # tree builder reconnects the spare flops' clock pins, so they are
    # protected only once the tree is built.
    set flop [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
    foreach iterm [$inst getITerms] {
      if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {$index eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {!$flop} {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  $tie_net setDoNotTouch 1
}
close $stream
puts "spare cells: $spare_count"
