source flow/settings.tcl
source scripts/power_units.tcl

# the specification's limits, as shares of the two-pass figure
set idle_specification_pct 15.0
set onepass_specification_pct 60.0
# sign-off asks the same share of pins to have recorded activity
set annotated_min_pct 95.0
# the instance report must add up to the design's total
set instance_tolerance_pct 0.5

# The netlist is read with extracted parasitics where the view has them,
# else the placed DEF with parasitics estimated from placement.
set netlist $::env(POWER_NETLIST)
set def_file $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set power_dir $::env(POWER_DIR)
set span $::env(POWER_SPAN)
set activity_sets $::env(POWER_SETS)

# the speed grade's period and its own limits, from the Makefile
set grade $::env(POWER_GRADE)
set limits $::env(POWER_LIMITS)
if {[llength $limits] != 5 || [lsearch -not -regexp $limits {^[0-9]+(\.[0-9]+)?$}] >= 0} {
  error "grade $grade has limits '$limits', not a period in ns and four limits"
}
lassign $limits period_ns workload_limit_mw onepass_limit_pct idle_limit_mw idle_limit_pct

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# The kit's SRAM model gives the read data a clocked arc, and the analysis
# then drops the recorded activity of every pin on the read-data nets while
# still counting them as annotated. In a copy the arc starts at ce_in and is
# combinational, so the read data are neither a register output nor part of
# the clock network. The delay and transition tables stay as they are.
set sram_lib [lindex $typical_libs end]
set file [open $sram_lib]
set text [read $file]
close $file
set pattern {related_pin\s*:\s*"clk"\s*;(\s*)timing_type\s*:\s*rising_edge\s*;}
if {[regsub -all $pattern $text {related_pin : "ce_in" ;\1timing_type : combinational ;} text] != 1} {
  error "$sram_lib has not exactly one clocked output arc"
}
set file [open $power_dir/[file tail $sram_lib] w]
puts -nonewline $file $text
close $file
foreach lib [lreplace $typical_libs end end $power_dir/[file tail $sram_lib]] {
  read_liberty $lib
}
if {$spef_file ne ""} {
  read_verilog $netlist
  link_design $design
  read_sdc $sdc_file
  read_spef $spef_file
  set parasitics "extracted, [file tail $spef_file]"
} else {
  read_def $def_file
  read_sdc $sdc_file
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from the placement in [file tail $def_file]"
}

# The analysis takes the activity of the pins that a clock reaches from the
# clock's period, not from the recorded runs. The constraints carry the
# fastest grade, so the core clock is defined again at the grade's period.
set constraint_period [get_property [get_clocks core_clk] period]
create_clock -name core_clk -period [expr {1000.0 * $period_ns}] [get_ports core_clk]
puts [format "core clock %g ps in %s, %g ps for grade %s" $constraint_period [file tail $sdc_file] \
  [get_property [get_clocks core_clk] period] $grade]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
classify_units $block
set insts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind $unit_kind($inst)
  if {$kind eq "macro"} {
    set group macro
  } elseif {[string match clock* $kind]} {
    set group clock
  } elseif {[is_register_master $master]} {
    set group sequential
  } else {
    set group combinational
  }
  set clock [expr {[info exists unit_clock($inst)] ? $unit_clock($inst) : "-"}]
  dict set insts [plain_name $inst] [list [$master getName] $group $unit_owner($inst) $kind $clock]
}

# report_power's design table, in mW
proc group_power {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set groups [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
          error "$report: unreadable $group row"
        }
      }
      dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {1000.0 * $value}}]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "$report has no $group row"
    }
  }
  return $groups
}

# the pins whose activity comes from the file just read
proc unrecorded_pins {pins} {
  set result {}
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      lappend result $pin
    }
  }
  return $result
}

# each instance's power, in mW, with its group, owner and kind
proc instance_power {report table} {
  global insts
  set file [open $report]
  set out [open $table w]
  puts $out "instance\tcell\tgroup\towner\tkind\tregister_clock\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  set sums [dict create]
  set seen 0
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
      continue
    }
    if {![string is double -strict $total]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $insts $name]} {
      error "$report names an instance $name that the netlist does not have"
    }
    lassign [dict get $insts $name] cell group owner kind clock
    set values [lmap value [list $internal $switching $leakage $total] {expr {1000.0 * $value}}]
    puts $out [join [list $name $cell $group $owner $kind $clock {*}[lmap value $values {format %.6g $value}]] \t]
    set keys [list "group $group" "row [unit_row $owner $kind]" "clock $clock"]
    if {$group ne "macro"} {
      lappend keys "lane [lane_of $owner]"
    }
    foreach key $keys {
      if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0 0.0}
      }
      dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
    }
    incr seen
  }
  close $file
  close $out
  if {$seen != [dict size $insts]} {
    error "$report lists $seen of [dict size $insts] instances"
  }
  return $sums
}

proc cells_of {sums} {
  set cells {0.0 0.0 0.0 0.0}
  foreach group {clock sequential combinational} {
    set cells [lmap sum $cells value [dict get $sums "group $group"] {expr {$sum + $value}}]
  }
  return $cells
}

set loads {workload onepass idle}
set faults 0
set results [dict create]
set all_cells [get_cells *]
set all_pins [get_pins -of_objects [get_nets *]]
foreach activity $activity_sets {
  if {$activity eq "zero"} {
    set suffix ""
    set scope sed_tb/dut
    set label "zero delay"
  } else {
    set suffix _delays
    set scope power_replay/dut
    set label "with delays"
  }
  foreach load $loads {
    set tag $load$suffix
    set vcd $power_dir/$tag.vcd
    if {![file readable $vcd]} {
      error "no activity $vcd"
    }

    # Each load starts from no activity, so that a pin missing from one file
    # cannot keep the previous one's. The activity report also counts pins
    # whose recorded activity the analysis dropped, so pins are counted by
    # the origin of the activity in use, and a pin without one counts as
    # quiet.
    unset_power_activity -pins $all_pins
    read_vcd -scope $scope $vcd
    set unrecorded [unrecorded_pins $all_pins]
    set annotated [expr {100.0 - 100.0 * [llength $unrecorded] / [llength $all_pins]}]
    if {[llength $unrecorded] > 0} {
      set_power_activity -pins $unrecorded -density 0 -duty 0.5
    }
    report_power -digits 6 > $power_dir/$tag.power.txt
    report_power -instances $all_cells -digits 6 > $power_dir/$tag.instances.txt
    set groups [group_power $power_dir/$tag.power.txt]
    set sums [instance_power $power_dir/$tag.instances.txt $power_dir/$tag.instances.tsv]
    file delete $power_dir/$tag.instances.txt
    set total [lindex [dict get $groups Total] 3]
    set listed 0.0
    foreach group {macro clock sequential combinational} {
      if {![dict exists $sums "group $group"]} {
        dict set sums "group $group" {0.0 0.0 0.0 0.0}
      }
      set listed [expr {$listed + [lindex [dict get $sums "group $group"] 3]}]
    }
    if {abs($total - $listed) > $instance_tolerance_pct / 100.0 * $total} {
      puts [format "FAIL power: the instances of %s add up to %.3f mW, the design to %.3f mW" $tag $listed $total]
      incr faults
    }

    # the groups by the instances' own classes, as in the unit tables
    lassign [cells_of $sums] internal switching leakage cells
    set macros [lindex [dict get $sums "group macro"] 3]
    dict set results $activity $load [dict create cells $cells sums $sums]
    puts [format "%-8s %-12s standard cells %.3f mW: clock %.3f, sequential %.3f, combinational %.3f; internal %.3f, switching %.3f, leakage %.3f; SRAMs %.3f mW left out; %.1f%% of pins with recorded activity" \
      $load $label $cells [lindex [dict get $sums "group clock"] 3] [lindex [dict get $sums "group sequential"] 3] \
      [lindex [dict get $sums "group combinational"] 3] $internal $switching $leakage $macros $annotated]
    if {$annotated < $annotated_min_pct} {
      puts [format "FAIL power: only %.1f%% of pins have recorded activity in %s, %.0f%% needed" $annotated $vcd $annotated_min_pct]
      incr faults
    }
  }
}

# tables by unit and by lane, for each set of activity
set rows {
  stager {lanes, forward} {lanes, backward} {lanes, combiner} {lanes, metric store} {lanes, control}
  gather registers resets ports {clock root} {clock gates and branches, lanes} {clock gates and branches, others}
  {port buffers} {input hold buffers} {hold buffers} {scan-in buffers} {scan enable buffers} unknown
}
set table [open $power_dir/units.txt w]
foreach activity $activity_sets {
  set lines {}
  lappend lines [format "%-34s %9s %9s %9s %8s %8s" "$activity: mW" workload onepass idle onepass idle]
  set sections [list $rows [lmap lane {0 1 2 3 4 5 6 7} {string cat "lane " $lane}] {gated ungated}]
  foreach section $sections {
    foreach row $section {
      switch -glob -- $row {
        "lane *" {set key "lane [lindex $row 1]"}
        gated - ungated {set key "clock $row"}
        default {set key "row $row"}
      }
      set values {}
      foreach load $loads {
        set sums [dict get $results $activity $load sums]
        lappend values [expr {[dict exists $sums $key] ? [lindex [dict get $sums $key] 3] : 0.0}]
      }
      lassign $values two one rest
      if {$two == 0.0 && $one == 0.0 && $rest == 0.0} {
        continue
      }
      set one_ratio -
      set rest_ratio -
      if {$two > 0.0} {
        set one_ratio [format %.3f [expr {$one / $two}]]
        set rest_ratio [format %.3f [expr {$rest / $two}]]
      }
      set label [expr {$row in {gated ungated} ? "registers, $row clock" : $row}]
      lappend lines [format "%-34s %9.3f %9.3f %9.3f %8s %8s" $label $two $one $rest $one_ratio $rest_ratio]
    }
  }
  set values [lmap load $loads {dict get $results $activity $load cells}]
  lappend lines [format "%-34s %9.3f %9.3f %9.3f %8.3f %8.3f" "standard cells" {*}$values \
    [expr {[lindex $values 1] / [lindex $values 0]}] [expr {[lindex $values 2] / [lindex $values 0]}]]
  foreach line $lines {
    puts $line
    puts $table $line
  }
}
close $table

# The limits hold for the steady windows, which the plan defines. Whole runs
# include the ramps and the idle run's three blocks, so they are reported
# for comparison and not judged.
set verdict [expr {$faults > 0 ? "FAIL" : "PASS"}]
foreach activity $activity_sets {
  set reference [dict get $results $activity workload cells]
  if {$reference <= 0} {
    puts "FAIL power: the two-pass figure is $reference mW"
    exit 1
  }
  set onepass [dict get $results $activity onepass cells]
  set idle [dict get $results $activity idle cells]
  set onepass_pct [expr {100.0 * $onepass / $reference}]
  set idle_pct [expr {100.0 * $idle / $reference}]
  # The grade's limits in mW are set on zero-delay activity. The replay with
  # delays adds glitches on top, so it is held to the shares alone.
  set limits [list \
    "one pass" $onepass_pct $onepass_limit_pct % \
    "one pass" $onepass_pct $onepass_specification_pct % \
    idle $idle_pct $idle_limit_pct % \
    idle $idle_pct $idle_specification_pct %]
  if {$activity eq "zero"} {
    lappend limits "two passes" $reference $workload_limit_mw " mW" idle $idle $idle_limit_mw " mW"
  }
  set over {}
  foreach {name figure limit unit} $limits {
    set excess [format "%s above %g%s" $name $limit $unit]
    if {$figure > $limit && $excess ni $over} {
      lappend over $excess
    }
  }
  if {$span eq "run"} {
    set result note
  } elseif {[llength $over] == 0} {
    set result PASS
  } else {
    set result FAIL
    set verdict FAIL
  }
  set label [expr {$activity eq "zero" ? "zero-delay activity" : "activity with delays"}]
  set mw_limits [expr {$activity eq "zero" ? "limit" : "zero-delay limit, not judged here,"}]
  set line [format "%s power: two passes %.3f mW (%s %g mW), one pass %.3f mW or %.1f%% (limit %g%%, specification %g%%), idle %.3f mW (%s %g mW) or %.1f%% (limit %g%%, specification %g%%); grade %s at %.3f ns, %s of the %s, standard cells at TT, parasitics %s" \
    $result $reference $mw_limits $workload_limit_mw $onepass $onepass_pct $onepass_limit_pct $onepass_specification_pct \
    $idle $mw_limits $idle_limit_mw $idle_pct $idle_limit_pct $idle_specification_pct \
    $grade $period_ns $label [expr {$span eq "run" ? "whole runs" : "steady windows"}] $parasitics]
  if {[llength $over] > 0} {
    append line "; [join $over {, }]"
  }
  puts $line
}
puts "$verdict power"
exit [expr {$verdict ne "PASS"}]
