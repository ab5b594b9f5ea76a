set block [ord::get_db_block]

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of a few microns, walked west to east and back
proc serpentine {insts} {
  set strip [dbu 5.4]
  set keyed {}
  foreach inst $insts {
    lassign [flop_location $inst] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# registers and ports in the fan-in of a data pin, a few cells deep
proc data_sources {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [list port [$bterm getName]]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return $sources
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    return [list [list flop [$inst getName]]]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return $sources
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend sources {*}[data_sources $term [expr {$depth - 1}]]
    }
  }
  return $sources
}

# flops by clock domain and by the clock gate at the root of their subtree
set domain_of [dict create]
set subtree_of [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [clock_path [$inst findITerm CLK]] port gates
  if {$port ni [list $core_clock $test_clock]} {
    error "flop [$inst getName] is clocked from '$port', on no clock of a chain"
  }
  dict set domain_of [$inst getName] $port
  dict set subtree_of [$inst getName] [lindex $gates 0]
  dict lappend groups [list $port [lindex $gates 0]] $inst
}

# A flop that takes an asynchronous input or a register of the other clock
# within a few cells is a synchronizer's first stage and must not end a chain.
set first_stages [dict create]
dict for {name port} $domain_of {
  foreach source [data_sources [[$block findInst $name] findITerm D] 3] {
    lassign $source kind source_name
    if {($kind eq "port" && $source_name in $asynchronous_ports) ||
        ($kind eq "flop" && [dict get $domain_of $source_name] ne $port)} {
      dict set first_stages $name 1
    }
  }
}
puts "scan: [dict size $domain_of] flops, [dict size $first_stages] synchronizer first stages"

# core flops ordered by subtree, subtrees from west to east
set keyed {}
dict for {key insts} $groups {
  lassign $key port gate
  if {$port ne $core_clock} {
    continue
  }
  set sum 0
  foreach inst $insts {
    incr sum [lindex [flop_location $inst] 0]
  }
  lappend keyed [list [expr {$sum / [llength $insts]}] $insts]
}
set core_flops {}
set boundaries {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend core_flops {*}[serpentine [lindex $item 1]]
  lappend boundaries [llength $core_flops]
}

# Chains are cut at equal lengths, moved onto the edge of a subtree where
# one lies close enough to keep the balance.
set total [llength $core_flops]
set tolerance [expr {int($total / $scan_chains_core * $scan_balance_pct / 400.0)}]
set cuts {0}
for {set chain 1} {$chain < $scan_chains_core} {incr chain} {
  set ideal [expr {[lindex $cuts end] + ($total - [lindex $cuts end]) / ($scan_chains_core - $chain + 1)}]
  set cut $ideal
  set nearest $tolerance
  foreach boundary $boundaries {
    set distance [expr {abs($boundary - $ideal)}]
    if {$distance <= $nearest} {
      set nearest $distance
      set cut $boundary
    }
  }
  lappend cuts $cut
}
lappend cuts $total

set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  lappend chains [lrange $core_flops [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
}
set apb_flops {}
dict for {key insts} $groups {
  if {[lindex $key 0] eq $test_clock} {
    lappend apb_flops {*}$insts
  }
}
lappend chains [serpentine $apb_flops]

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

file mkdir $report_dir
set listing [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # the last flop that is no first stage moves to the end
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    if {![dict exists $first_stages [[lindex $flops $last] getName]]} {
      break
    }
  }
  set flops [concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $flop]
  }

  # the RTL ties scan_out low: the port's driver is rewired to the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$scan_out getNet]]
  set buffered 0
  if {$driver ne ""} {
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] == 1} {
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $net
      set buffered 1
    }
  }
  if {!$buffered} {
    $scan_out disconnect
    $scan_out connect $net
  }

  set domain [dict get $domain_of [[lindex $flops 0] getName]]
  set subtrees [llength [lsort -unique [lmap flop $flops {dict get $subtree_of [$flop getName]}]]]
  puts $listing [format "chain %2d  %-8s  %5d flops  %5d inversions  %3d gated subtrees  from %s to %s" \
    $chain $domain [llength $flops] [llength $flops] $subtrees [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $listing

# constant drivers left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

set lengths [lmap flops [lrange $chains 0 [expr {$scan_chains_core - 1}]] {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: core chains of $shortest to $longest flops, apb chain of [llength [lindex $chains end]]"
if {100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
  error "scan chains differ by more than $scan_balance_pct%"
}
