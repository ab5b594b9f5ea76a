source flow/settings.tcl
source flow/common.tcl
source flow/clock_report.tcl

# one mode a session, named by its constraints file
regexp {_(\w+)\.sdc$} $sdc_file -> mode
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out_dir/$layout.odb
set ::clock_tree_built 1
read_timing_setup
set block [ord::get_db_block]
file mkdir $report_dir

# The kit has one set of extraction rules, so both corners take the same
# parasitics.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/${layout}_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${layout}_final.spef
}

# paths
set paths $report_dir/final_${mode}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -scenes fast -group_path_count 1 -digits 1 >> $paths
report_checks -path_delay min -scenes slow -group_path_count 1 -digits 1 >> $paths

# worst slack by group and corner
sta::redirect_string_begin
foreach corner {slow fast} {
  foreach side {max min} {
    puts "$corner [expr {$side eq "max" ? "setup" : "hold"}] slack by group:"
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
  }
}
puts "both corners:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set slack [sta::redirect_string_end]

# cells by kind
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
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
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set slvt_share [expr {100.0 * $slvt / $cells}]

# scan enable tree: levels of buffers and inverters, largest fanout and the
# sinks behind it
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set levels 0
set widest 0
set sinks 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  incr levels
  set nets $next
}

set violations "not found"
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

set summary [open $report_dir/final_${mode}_summary.txt w]
foreach line [list \
  "mode                $mode, extracted parasitics at SS and FF" \
  [format "core                %.3f x %.3f um" [um [$core dx]] [um [$core dy]]] \
  [format "utilization         %.1f%% (cells, taps and macros over the core, without fill)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  [format "cells               %d (without taps and fill), %.0f um2" $cells $cell_area] \
  [format "slvt share          %.1f%% of cells, limit %d%%" $slvt_share $slvt_limit_pct] \
  "router violations   $violations" \
  "scan enable tree    $sinks sinks behind $levels levels, fanout at most $widest" \
  [string trim $slack]] {
  puts $line
  puts $summary $line
}
close $summary

set failing [write_clock_report $report_dir/final_${mode}_clock.txt]
if {$slvt_share >= $slvt_limit_pct} {
  error [format "SLVT share %.1f%% reaches the limit of %d%%" $slvt_share $slvt_limit_pct]
}
if {$failing > 0} {
  error "$failing SRAMs miss their clock lead: $report_dir/final_${mode}_clock.txt"
}
