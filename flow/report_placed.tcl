set block [ord::get_db_block]
estimate_parasitics -placement

# cells by kind
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt
  }
  if {[is_scan_flop $inst]} {
    incr flops
    if {[llength [lindex [clock_path [$inst findITerm CLK]] 1]] > 0} {
      incr gated
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# timing at the slow corner, over all paths and between registers
set paths $report_dir/place_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
report_checks -path_delay max -from [all_registers] -to [all_registers] -sort_by_slack \
  -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "between registers, by clock:"
report_checks -path_delay max -from [all_registers] -to [all_registers] -format slack_only -digits 1
puts "from registers and data ports, by clock:"
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $static_inputs [list $core_clock $test_clock]]} {
    lappend data_ports $port
  }
}
report_checks -path_delay max -from [concat [all_registers] $data_ports] -format slack_only -digits 1
set slack [sta::redirect_string_end]

set summary [open $report_dir/place_summary.txt w]
foreach line [list \
  [format "core                %.3f x %.3f um" [um [$core dx]] [um [$core dy]]] \
  [format "utilization         %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  [format "cells               %d (without taps), %.0f um2" $cells $cell_area] \
  [format "slvt share          %.1f%%" [expr {100.0 * $slvt / $cells}]] \
  [format "flops behind gates  %.1f%% of %d" [expr {100.0 * $gated / $flops}] $flops] \
  [string trim $slack]] {
  puts $line
  puts $summary $line
}
close $summary
