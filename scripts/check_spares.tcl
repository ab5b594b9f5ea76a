source flow/settings.tcl
source flow/common.tcl

set database $::env(CHECK_DB)
if {![file readable $database]} {
  puts "FAIL check-spares: no database $database"
  exit 1
}
# the placement stage writes the cluster list beside its database
set plan_file [file dirname $database]/spare_clusters.txt
if {![file readable $plan_file]} {
  puts "FAIL check-spares: no cluster list $plan_file"
  exit 1
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/spares.txt"}]

# spares that an ECO took, as SPARE_NAME GATE_NAME lines
set taken_file [expr {[info exists ::env(CHECK_SPARES_TAKEN)] ? $::env(CHECK_SPARES_TAKEN) : ""}]
if {$taken_file ne "" && ![file readable $taken_file]} {
  puts "FAIL check-spares taken: no list of taken spares $taken_file"
  exit 1
}

# leakage is taken at the typical corner, so only the typical Liberty is read
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set rules {names clusters inputs clocks outputs tie_nets dont_touch scan reach area leakage}
set faults [dict create]
proc fault {rule message} {
  dict lappend ::faults $rule $message
}

set taken [dict create]
if {$taken_file ne ""} {
  lappend rules taken
  set stream [open $taken_file]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
      fault taken "line $line_number of $taken_file has [llength $fields] fields, not SPARE_NAME GATE_NAME"
      continue
    }
    lassign $fields name gate
    if {[dict exists $taken $name]} {
      fault taken "$name is listed twice in $taken_file, for [dict get $taken $name] and for $gate"
      continue
    }
    dict set taken $name $gate
  }
  close $stream
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# slots of a full cluster: the tie cell and every kind by index
set kinds {}
set slot_masters [dict create tie $spare_tie]
foreach {master_name count} $spare_kinds {
  set kind [regsub {_ASAP7_75t_.*$} $master_name {}]
  lappend kinds $kind
  for {set index 0} {$index < $count} {incr index} {
    dict set slot_masters ${kind}_$index $master_name
  }
}

set planned {}
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend planned [lindex $line 0]
  }
}
close $stream

# spares by name, registers and clock gates, standard-cell area
set clusters [dict create]
set spare_names {}
set sinks {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {![$master isBlock] && $type ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* $type]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  if {[string first $spare_prefix $name] != 0} {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend sinks $inst
    }
    continue
  }
  set rest [string range $name [string length $spare_prefix] end]
  if {[regexp {^(c\d\d+)_tie$} $rest -> cluster]} {
    set slot tie
  } elseif {[regexp {^(c\d\d+)_(.+)_(0|[1-9]\d*)$} $rest -> cluster kind index] && [dict exists $slot_masters ${kind}_$index]} {
    set slot ${kind}_$index
  } else {
    fault names "$name does not read as ${spare_prefix}cNN_<kind>_<index> or ${spare_prefix}cNN_tie of the kinds and counts in the settings"
    continue
  }
  dict set clusters $cluster $slot $inst
  lappend spare_names $name
}

# every listed name must be a spare gate of the database
dict for {name gate} $taken {
  if {[string first $spare_prefix $name] != 0} {
    fault taken "$name (for $gate) is not a spare, its name lacks the prefix $spare_prefix"
  } elseif {[$block findInst $name] eq "NULL"} {
    fault taken "$name (for $gate) is not in [file tail $database]"
  } elseif {$name ni $spare_names} {
    fault taken "$name (for $gate) is not a spare of the kinds in the settings"
  } elseif {[string match *_tie $name]} {
    fault taken "$name (for $gate) is a tie cell, not a spare gate"
  }
}

if {[llength $spare_names] == 0} {
  fault names "no cells named $spare_prefix* in [file tail $database]"
}

# kinds, counts and masters of each cluster
set full {}
if {[llength $planned] == 0} {
  fault clusters "no clusters in $plan_file"
}
foreach cluster $planned {
  if {![dict exists $clusters $cluster]} {
    fault clusters "$cluster is in $plan_file but has no cells"
  }
}
foreach cluster [lsort [dict keys $clusters]] {
  if {$cluster ni $planned} {
    fault clusters "$cluster is not in $plan_file"
  }
  set complete 1
  dict for {slot master_name} $slot_masters {
    if {![dict exists $clusters $cluster $slot]} {
      fault clusters "$cluster lacks its $slot"
      set complete 0
      continue
    }
    set inst [dict get $clusters $cluster $slot]
    if {[[$inst getMaster] getName] ne $master_name} {
      fault clusters "[$inst getName] is a [[$inst getMaster] getName], not a $master_name"
      set complete 0
    }
    if {![$inst isPlaced]} {
      fault clusters "[$inst getName] is not placed"
      set complete 0
    }
  }
  if {$complete} {
    lappend full $cluster
  }
}

# Pins of the spares and the cluster's tie net. A listed spare is exempt from
# the tie, open-output and dont_touch rules, but must have left the tie net
# and drive a load.
set tied_pins 0
set open_outputs 0
set flops 0
set gated_flops {}
set taken_spares [dict create]
dict for {cluster slots} $clusters {
  set tie_name ${spare_prefix}${cluster}_low
  dict for {slot inst} $slots {
    set name [$inst getName]
    set master [$inst getMaster]
    set flop [expr {$slot ne "tie" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
    set listed [expr {$slot ne "tie" && [dict exists $taken $name]}]
    set cut_inputs {}
    set loaded_outputs {}
    incr flops $flop
    if {![$inst isDoNotTouch] && !$listed} {
      fault dont_touch "$name is not dont_touch"
    }
    if {[is_scan_flop $inst]} {
      fault scan "$name is a scan flop ([$master getName])"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {$net eq "NULL"} {
          fault inputs "$name/$pin is an open supply pin"
        }
        continue
      }
      if {$slot eq "tie"} {
        if {![$iterm isOutputSignal] || $net_name ne $tie_name} {
          fault tie_nets "$name/$pin is on $net_name, the tie cell must drive $tie_name alone"
        }
        continue
      }
      switch [[$iterm getMTerm] getIoType] {
        INPUT {
          if {$flop && $pin eq "CLK"} {
            lassign [clock_path $iterm] port gates
            if {$port ne $core_clock} {
              set source [expr {$port eq "" ? "no clock port" : "the port $port"}]
              fault clocks "$name/CLK is on $net_name, which leads to $source, not to $core_clock"
            } elseif {[llength $gates] > 0} {
              lappend gated_flops "$name behind [join $gates { and }]"
            }
          } elseif {$net_name ne $tie_name} {
            lappend cut_inputs "$pin on $net_name"
            if {!$listed} {
              fault inputs "$name/$pin is on $net_name, not on $tie_name"
            } elseif {$net eq "NULL"} {
              fault inputs "$name/$pin is on no net, though $name is taken"
            }
          } elseif {!$listed} {
            incr tied_pins
          }
        }
        OUTPUT {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set others [lmap port [$net getBTerms] {$port getName}]
            foreach other [$net getITerms] {
              if {$other ne $iterm} {
                lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
              }
            }
            lappend loaded_outputs "$pin to [join $others {, }]"
            if {!$listed} {
              fault outputs "$name/$pin drives $net_name, which also reaches [join $others {, }]"
            }
          } elseif {!$listed} {
            incr open_outputs
          }
        }
        default {
          fault inputs "$name/$pin is of direction [[$iterm getMTerm] getIoType], which no spare kind has"
        }
      }
    }

    # taken, or in use without being listed
    if {$slot eq "tie" || $taken_file eq ""} {
      continue
    }
    set used [expr {[llength $cut_inputs] + [llength $loaded_outputs] > 0}]
    if {$listed} {
      set gate [dict get $taken $name]
      if {!$used} {
        fault taken "$name (for $gate) is listed but still tied, its inputs on $tie_name and its output open"
      } elseif {[llength $cut_inputs] == 0} {
        fault taken "$name (for $gate) is listed but its inputs are all still on $tie_name"
      } elseif {[llength $loaded_outputs] == 0} {
        fault taken "$name (for $gate) is listed but its output is open"
      }
      dict set taken_spares $name [list $cluster [regsub {_\d+$} $slot {}] $gate $cut_inputs $loaded_outputs]
    } elseif {$used} {
      fault taken "$name is in use ([join [concat $cut_inputs $loaded_outputs] {, }]) but not in $taken_file"
    }
  }
}

set tie_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first $spare_prefix $name] != 0} {
    continue
  }
  if {![regexp {^(c\d\d+)_low$} [string range $name [string length $spare_prefix] end] -> cluster]} {
    fault names "net $name does not read as ${spare_prefix}cNN_low"
    continue
  }
  incr tie_nets
  if {![dict exists $clusters $cluster]} {
    fault tie_nets "$name belongs to no cluster"
    continue
  }
  if {![$net isDoNotTouch]} {
    fault dont_touch "net $name is not dont_touch"
  }
  foreach port [$net getBTerms] {
    fault tie_nets "$name reaches the port [$port getName]"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      incr drivers
      if {![dict exists $clusters $cluster tie] || $inst ne [dict get $clusters $cluster tie]} {
        fault tie_nets "$name is driven by $pin"
      }
    } elseif {[lsearch -exact [dict values [dict get $clusters $cluster]] $inst] < 0} {
      fault tie_nets "$name reaches $pin, which is no spare of $cluster"
    }
  }
  if {$drivers != 1} {
    fault tie_nets "$name has $drivers drivers"
  }
}
foreach cluster [dict keys $clusters] {
  if {[$block findNet ${spare_prefix}${cluster}_low] eq "NULL"} {
    fault tie_nets "$cluster has no net ${spare_prefix}${cluster}_low"
  }
}

# cluster centres, areas and counts
set centres [dict create]
set cluster_area [dict create]
set spare_area 0.0
set kind_count [dict create]
set kind_area [dict create]
dict for {cluster slots} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set area 0.0
  dict for {slot inst} $slots {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set area [expr {$area + [area_of [$inst getMaster]]}]
    set kind [expr {$slot eq "tie" ? "tie" : [regsub {_\d+$} $slot {}]}]
    dict incr kind_count $kind
    dict incr kind_count "$cluster $kind"
    dict set kind_area $kind [area_of [$inst getMaster]]
  }
  set cells [dict size $slots]
  dict set centres $cluster [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  dict set cluster_area $cluster $area
  set spare_area [expr {$spare_area + $area}]
}
if {[dict size $clusters] == 0 || $cell_area <= 0} {
  fault area "no spare cells or no standard cells in [file tail $database]"
}

# reach from every register and clock gate to the nearest full cluster
set worst -1.0
set worst_sink ""
set worst_cluster ""
set served [dict create]
set served_worst [dict create]
if {[llength $full] == 0} {
  fault reach "no full cluster"
  set sinks {}
} elseif {[llength $sinks] == 0} {
  fault reach "no registers or clock gates outside the spares"
}
foreach sink $sinks {
  lassign [centre_of $sink] x y
  set nearest ""
  foreach cluster $full {
    lassign [dict get $centres $cluster] centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  dict incr served $nearest_cluster
  if {![dict exists $served_worst $nearest_cluster] || $nearest > [dict get $served_worst $nearest_cluster]} {
    dict set served_worst $nearest_cluster $nearest
  }
  if {$nearest > $spare_reach} {
    fault reach [format "%s is %.2f um from %s, the nearest full cluster" [$sink getName] $nearest $nearest_cluster]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_sink [$sink getName]
    set worst_cluster $nearest_cluster
  }
}

# leakage at TT, from the timer's power report
set leakage [dict create]
if {[llength $spare_names] > 0} {
  sta::redirect_string_begin
  report_power -instances [get_cells $spare_names] -digits 6
  set power_text [sta::redirect_string_end]
  foreach line [split $power_text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name] &&
        [string is double -strict $leak]} {
      dict set leakage $name $leak
    }
  }
}
set total_leakage 0.0
set cluster_leakage [dict create]
set kind_leakage [dict create]
set taken_without_leakage {}
dict for {cluster slots} $clusters {
  set sum 0.0
  dict for {slot inst} $slots {
    set name [$inst getName]
    # The timer gives no leakage for a cell whose inputs are of unknown state,
    # as a taken spare behind an SRAM output is, so that is no fault there.
    if {![dict exists $leakage $name] || [dict get $leakage $name] <= 0} {
      if {[dict exists $taken_spares $name]} {
        lappend taken_without_leakage $name
      } else {
        fault leakage "no leakage for $name ([[$inst getMaster] getName]) at TT"
      }
      continue
    }
    set value [dict get $leakage $name]
    set sum [expr {$sum + $value}]
    set kind [expr {$slot eq "tie" ? "tie" : [regsub {_\d+$} $slot {}]}]
    dict set kind_leakage $kind [expr {([dict exists $kind_leakage $kind] ? [dict get $kind_leakage $kind] : 0.0) + $value}]
  }
  dict set cluster_leakage $cluster $sum
  set total_leakage [expr {$total_leakage + $sum}]
}
if {$total_leakage <= 0} {
  fault leakage "no leakage figure for the spares"
}

# verdicts
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
set flop_clock "$flops spare flops on the $core_clock tree"
if {[llength $gated_flops] > 0} {
  append flop_clock ", [llength $gated_flops] of them behind a clock gate, such as [lindex $gated_flops 0]"
} else {
  append flop_clock ", none behind a clock gate"
}
set summaries [dict create \
  names "[llength $spare_names] spare cells in [dict size $clusters] clusters" \
  clusters "[llength $full] of [llength $planned] planned clusters full, each with [dict size $slot_masters] cells of the set kinds" \
  inputs "$tied_pins input pins on their own cluster's tie net" \
  clocks $flop_clock \
  outputs "$open_outputs output pins open" \
  tie_nets "$tie_nets tie nets, each driven by its own tie cell alone and reaching only its cluster's spares" \
  dont_touch "every spare cell and tie net is dont_touch" \
  scan "no spare is a scan flop, and none is on a chain, as their inputs are tied and outputs open" \
  reach [format "worst %.2f um from %s to %s, limit %.0f um, %d registers and clock gates" \
    $worst $worst_sink $worst_cluster $spare_reach [llength $sinks]] \
  area [format "%.2f um2 of spares, %.3f%% of %.2f um2 of standard cells" $spare_area $share $cell_area] \
  leakage [format "%.4f uW at TT (report_power -instances on the typical Liberty), %.2f nW per cluster on average" \
    [expr {1e6 * $total_leakage}] [expr {[dict size $clusters] ? 1e9 * $total_leakage / [dict size $clusters] : 0}]]]

# taken and free spares by cluster and kind
set taken_count [dict create]
set used_up {}
if {$taken_file ne ""} {
  dict for {name record} $taken_spares {
    lassign $record cluster kind
    dict incr taken_count $kind
    dict incr taken_count "$cluster $kind"
  }
  foreach cluster [lsort [dict keys $clusters]] {
    foreach kind $kinds {
      if {[dict exists $taken_count "$cluster $kind"] &&
          [dict get $kind_count "$cluster $kind"] == [dict get $taken_count "$cluster $kind"]} {
        lappend used_up "$cluster $kind"
      }
    }
  }
  set gates [expr {[llength $spare_names] - ([dict exists $kind_count tie] ? [dict get $kind_count tie] : 0)}]
  set taken_clusters [lsort -unique [lmap record [dict values $taken_spares] {lindex $record 0}]]
  set taken_kinds {}
  foreach kind $kinds {
    if {[dict exists $taken_count $kind]} {
      lappend taken_kinds "$kind [dict get $taken_count $kind]"
    }
  }
  if {[llength $taken_kinds] > 0} {
    set taken_text "[dict size $taken_spares] taken ([join $taken_kinds {, }]) in [join $taken_clusters {, }]"
  } else {
    set taken_text "none taken"
  }
  append taken_text ", [expr {$gates - [dict size $taken_spares]}] of $gates spare gates free"
  if {[llength $used_up] > 0} {
    append taken_text ", used up: [join $used_up {, }]"
  } else {
    append taken_text ", no kind used up in any cluster"
  }
  dict set summaries taken $taken_text
  dict set summaries inputs "$tied_pins input pins of free spares on their own cluster's tie net"
  dict set summaries outputs "$open_outputs output pins of free spares open"
  dict set summaries dont_touch "every free spare cell and every tie net is dont_touch"
  dict set summaries scan "no spare is a scan flop, taken ones included"
}

set verdicts {}
foreach rule $rules {
  if {$rule eq "reach" && [dict exists $faults reach] && $worst_sink ne ""} {
    lappend verdicts "FAIL check-spares reach: [llength [dict get $faults reach]] beyond reach, [dict get $summaries reach]"
  } elseif {$rule eq "taken" && [dict exists $faults taken]} {
    foreach message [dict get $faults taken] {
      lappend verdicts "FAIL check-spares taken: $message"
    }
  } elseif {[dict exists $faults $rule]} {
    set messages [dict get $faults $rule]
    lappend verdicts "FAIL check-spares $rule: [llength $messages] faults, first: [lindex $messages 0]"
  } else {
    lappend verdicts "PASS check-spares $rule: [dict get $summaries $rule]"
  }
}

# report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Spare cells in [file normalize $database], clusters planned in [file normalize $plan_file]"
if {$taken_file ne ""} {
  puts $out "Spares taken by the ECO listed in [file normalize $taken_file]"
}
puts $out ""
puts $out "Spares by cluster and kind"
puts $out ""
set header [format "%-8s" cluster]
foreach kind [concat $kinds tie] {
  append header [format " %9s" $kind]
}
puts $out "$header [format {%6s %5s %9s %9s %8s %11s %6s %9s} cells full x y area_um2 leakage_nW sinks worst_um]"
foreach cluster [lsort [dict keys $clusters]] {
  set row [format "%-8s" $cluster]
  foreach kind [concat $kinds tie] {
    append row [format " %9d" [expr {[dict exists $kind_count "$cluster $kind"] ? [dict get $kind_count "$cluster $kind"] : 0}]]
  }
  lassign [dict get $centres $cluster] x y
  set sink_count [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}]
  set sink_worst -
  if {[dict exists $served_worst $cluster]} {
    set sink_worst [format %.2f [dict get $served_worst $cluster]]
  }
  puts $out "$row [format {%6d %5s %9.3f %9.3f %8.2f %11.3f %6d %9s} [dict size [dict get $clusters $cluster]] \
    [expr {$cluster in $full ? "yes" : "no"}] $x $y [dict get $cluster_area $cluster] \
    [expr {1e9 * [dict get $cluster_leakage $cluster]}] $sink_count $sink_worst]"
}
set row [format "%-8s" total]
foreach kind [concat $kinds tie] {
  append row [format " %9d" [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]]
}
puts $out "$row [format {%6d %5d %9s %9s %8.2f %11.3f %6d} [llength $spare_names] [llength $full] - - \
  $spare_area [expr {1e9 * $total_leakage}] [llength $sinks]]"
puts $out ""
puts $out "Spares by kind"
puts $out ""
puts $out [format "%-22s %6s %12s %10s %11s" master count cell_um2 area_um2 leakage_nW]
foreach {master_name count} [concat $spare_kinds [list $spare_tie 1]] {
  set kind [expr {$master_name eq $spare_tie ? "tie" : [regsub {_ASAP7_75t_.*$} $master_name {}]}]
  set number [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
  set each [expr {[dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0}]
  set sum [expr {[dict exists $kind_leakage $kind] ? [dict get $kind_leakage $kind] : 0.0}]
  puts $out [format "%-22s %6d %12.4f %10.2f %11.3f" $master_name $number $each [expr {$number * $each}] [expr {1e9 * $sum}]]
}
puts $out ""
puts $out [format "Standard-cell area %.2f um2 (fill, taps, end caps and macros left out), spares %.2f um2, %.3f%%" \
  $cell_area $spare_area $share]
puts $out "Leakage from report_power -instances with the typical Liberty alone, each cell in the state of its tied inputs"
puts $out ""
if {$taken_file ne ""} {
  puts $out "Taken spares"
  puts $out ""
  puts $out [format "%-28s %-9s %-7s %-24s %s" spare kind cluster gate "inputs off the tie net; loads"]
  foreach name [lsort [dict keys $taken_spares]] {
    lassign [dict get $taken_spares $name] cluster kind gate cut_inputs loaded_outputs
    puts $out [format "%-28s %-9s %-7s %-24s %s; %s" $name $kind $cluster $gate \
      [expr {[llength $cut_inputs] ? [join $cut_inputs {, }] : "none"}] \
      [expr {[llength $loaded_outputs] ? [join $loaded_outputs {, }] : "none"}]]
  }
  if {[dict size $taken_spares] == 0} {
    puts $out "  none"
  }
  puts $out ""
  if {[llength $taken_without_leakage] > 0} {
    puts $out "No leakage from the timer for [join [lsort $taken_without_leakage] {, }], taken spares whose inputs are of unknown state (behind an SRAM output, for example)"
    puts $out ""
  }
  puts $out "Free spares by cluster and kind"
  puts $out ""
  set header [format "%-8s" cluster]
  foreach kind $kinds {
    append header [format " %9s" $kind]
  }
  puts $out "$header [format {%6s %6s} free taken]"
  set free_total [dict create]
  foreach kind $kinds {
    dict set free_total $kind 0
  }
  foreach cluster [lsort [dict keys $clusters]] {
    set row [format "%-8s" $cluster]
    set free_sum 0
    set taken_sum 0
    foreach kind $kinds {
      set count [expr {[dict exists $kind_count "$cluster $kind"] ? [dict get $kind_count "$cluster $kind"] : 0}]
      set used [expr {[dict exists $taken_count "$cluster $kind"] ? [dict get $taken_count "$cluster $kind"] : 0}]
      append row [format " %9d" [expr {$count - $used}]]
      dict incr free_total $kind [expr {$count - $used}]
      incr free_sum [expr {$count - $used}]
      incr taken_sum $used
    }
    puts $out "$row [format {%6d %6d} $free_sum $taken_sum]"
  }
  set row [format "%-8s" total]
  set free_sum 0
  foreach kind $kinds {
    append row [format " %9d" [dict get $free_total $kind]]
    incr free_sum [dict get $free_total $kind]
  }
  puts $out "$row [format {%6d %6d} $free_sum [dict size $taken_spares]]"
  puts $out ""
  puts $out "The reach counts a cluster with taken spares as full, as its cells are all in place."
  puts $out ""
}
if {[llength $gated_flops] > 0} {
  puts $out "Spare flops behind a clock gate"
  puts $out ""
  foreach item $gated_flops {
    puts $out "  $item"
  }
  puts $out ""
}
if {[dict size $faults] > 0} {
  puts $out "Faults"
  puts $out ""
  foreach rule $rules {
    if {[dict exists $faults $rule]} {
      foreach message [dict get $faults $rule] {
        puts $out "  $rule: $message"
      }
    }
  }
  puts $out ""
}
foreach line $verdicts {
  puts $out $line
}
close $out

foreach line $verdicts {
  puts $line
}
puts "report: $report_file"
exit [expr {[dict size $faults] > 0}]
