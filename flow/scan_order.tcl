# The chains were stitched by location before the tree existed, so
# neighbours often sit on different leaf buffers and a hop costs hold
# buffers. Once the tree is built, each chain keeps its flops and its last
# flop, takes the flops of one leaf in a row, and steps from leaf to leaf in
# order of falling latency, so that at each change the capturing flop's clock
# comes no later than the launching one's.

proc chain_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach tap $queue {
      foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
          return [$iterm getInst]
        }
      }
      foreach iterm [$tap getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer_master $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return ""
}

proc chain_flops {chain} {
  set scan_in [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set flops {}
  while {[set flop [chain_successor $net]] ne ""} {
    if {[llength $flops] > 100000} {
      error "chain $chain does not end"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

proc leaf_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc flop_latency {flop} {
  set name [$flop getName]
  if {![dict exists $::latency_cache $name]} {
    dict set ::latency_cache $name [lindex [clock_arrival "$name/CLK" fast] 1]
  }
  return [dict get $::latency_cache $name]
}

# hops to another leaf, and those whose capture clock comes later
proc leaf_changes {flops} {
  set changes 0
  set rising 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set launch [lindex $flops [expr {$index - 1}]]
    set capture [lindex $flops $index]
    if {[leaf_of $launch] ne [leaf_of $capture]} {
      incr changes
      if {[flop_latency $capture] > [flop_latency $launch]} {
        incr rising
      }
    }
  }
  return [list $changes $rising]
}

proc nearest_first {flops x y} {
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc order_chain {chain flops} {
  set last [lindex $flops end]
  set leaves [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [flop_latency $flop]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }

  set box [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set ordered {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    set members [nearest_first [lindex $item 1] $x $y]
    lappend ordered {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  lappend ordered $last
  return $ordered
}

proc is_buffer_master {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $name]} {
    set cells [get_lib_cells -quiet */$name]
    dict set ::buffer_masters $name [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
  }
  return [dict get $::buffer_masters $name]
}

# buffers that the placement's repair put on a chain net and that now drive nothing
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer_master $inst] || [$inst isDoNotTouch]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr removed
          set again 1
        }
        break
      }
    }
  }
  return $removed
}

set latency_cache [dict create]
set buffer_masters [dict create]
set chain_lists {}
for {set chain 0} {[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] == 0} {
    error "chain $chain holds no flop"
  }
  lappend chain_lists $flops
}

set chains_listing [open $report_dir/scan_chains_ordered.txt w]
set listing [open $report_dir/scan_order.txt w]
puts $listing [format "%-5s %6s %7s %14s %14s" chain flops leaves "changes before" "changes after"]
set totals {0 0 0 0}
for {set chain 0} {$chain < [llength $chain_lists]} {incr chain} {
  set flops [lindex $chain_lists $chain]
  lassign [leaf_changes $flops] changes_before rising_before
  set ordered [order_chain $chain $flops]

  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  lassign [leaf_changes $ordered] changes_after rising_after
  set leaves [llength [lsort -unique [lmap flop $ordered {leaf_of $flop}]]]
  puts $chains_listing [format "chain %2d  %5d flops  %5d inversions  %4d clock leaves  from %s to %s" $chain [llength $ordered] \
    [llength $ordered] $leaves [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  puts $listing [format "%-5d %6d %7d %7d (%4d up) %7d (%4d up)" $chain [llength $ordered] $leaves \
    $changes_before $rising_before $changes_after $rising_after]
  set totals [lmap total $totals value [list $changes_before $rising_before $changes_after $rising_after] {expr {$total + $value}}]
}
lassign $totals changes_before rising_before changes_after rising_after
puts $listing [format "%-5s %6s %7s %7d (%4d up) %7d (%4d up)" all "" "" $changes_before $rising_before $changes_after $rising_after]
close $listing
close $chains_listing
puts "scan order: leaf changes $changes_before ($rising_before rising) before, $changes_after ($rising_after rising) after"
puts "scan order: [remove_idle_buffers] idle buffers removed"
