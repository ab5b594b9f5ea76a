source flow/settings.tcl

# the specification's limits, as shares of the two-pass figure
set idle_limit_pct 15.0
set onepass_limit_pct 60.0
# sign-off asks the same share of pins to have activity
set annotated_min_pct 95.0

# The netlist is read with extracted parasitics where the view has them,
# else the placed DEF with parasitics estimated from placement.
set netlist $::env(POWER_NETLIST)
set def_file $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set power_dir $::env(POWER_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $typical_libs {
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

# report_power's groups; the SRAMs are the Macro group, left out of the
# standard-cell figure
proc cell_power {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set groups [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      error "$report has no $group row"
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock] + [dict get $groups Pad]}]
  return [list [expr {1000.0 * $cells}] [expr {1000.0 * [dict get $groups Macro]}]]
}

proc annotated_pct {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set annotated 0
  set unannotated ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
      if {$kind eq "unannotated"} {
        set unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  if {$unannotated eq "" || $annotated == 0} {
    error "$report gives no annotated and unannotated counts"
  }
  return [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

set power [dict create]
set faults 0
foreach load {workload onepass idle} {
  set vcd $power_dir/$load.vcd
  if {![file readable $vcd]} {
    error "no activity $vcd"
  }
  read_vcd -scope sed_tb/dut $vcd
  report_activity_annotation > $power_dir/$load.annotation.txt
  report_power > $power_dir/$load.power.txt
  lassign [cell_power $power_dir/$load.power.txt] cells macros
  set annotated [annotated_pct $power_dir/$load.annotation.txt]
  dict set power $load $cells
  puts [format "%-8s  standard cells %.3f mW  (SRAMs %.3f mW left out)  %.1f%% of pins with activity" \
    $load $cells $macros $annotated]
  if {$annotated < $annotated_min_pct} {
    puts [format "FAIL power: only %.1f%% of pins have activity in %s, %.0f%% needed" $annotated $vcd $annotated_min_pct]
    incr faults
  }
}

set reference [dict get $power workload]
if {$reference <= 0} {
  puts "FAIL power: the two-pass figure is $reference mW"
  exit 1
}
set idle_pct [expr {100.0 * [dict get $power idle] / $reference}]
set onepass_pct [expr {100.0 * [dict get $power onepass] / $reference}]
set verdict [expr {$faults == 0 && $idle_pct <= $idle_limit_pct && $onepass_pct <= $onepass_limit_pct ? "PASS" : "FAIL"}]
puts [format "%s power: two passes %.3f mW, one pass %.3f mW (%.1f%%, limit %.0f%%), idle %.3f mW (%.1f%%, limit %.0f%%); standard cells at TT, parasitics %s" \
  $verdict $reference [dict get $power onepass] $onepass_pct $onepass_limit_pct \
  [dict get $power idle] $idle_pct $idle_limit_pct $parasitics]
exit [expr {$verdict ne "PASS"}]
