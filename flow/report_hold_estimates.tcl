source flow/settings.tcl
source flow/common.tcl

# Hold slack at FF of the endpoints near the margin, on estimated wires and
# on the extracted ones, to judge the hold margins of the repairs.
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$out_dir/7_route.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$out_dir/7_route.spef"}]
set mode_sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $sdc_file}]
set window 60
set paths 20000

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $database
set sdc_file $mode_sdc
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

proc hold_slacks {} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count $::paths -endpoint_path_count 1 -slack_max $::window] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

proc percentile {sorted share} {
  return [lindex $sorted [expr {int(($share * ([llength $sorted] - 1)) + 0.5)}]]
}

set estimates [dict create]
estimate_parasitics -placement
dict set estimates placement [hold_slacks]
if {![catch {estimate_parasitics -global_routing}]} {
  dict set estimates "global route" [hold_slacks]
}
read_spef $spef
set extracted [hold_slacks]
if {[dict size $extracted] == 0} {
  error "no hold endpoint within $window ps on extracted wires"
}

file mkdir $report_dir
set report [open $report_dir/hold_estimates.txt w]
puts $report "hold slack at FF, extracted less estimated, endpoints within $window ps on both"
puts $report [format "%-14s %9s %9s %9s %9s %9s %9s" estimate endpoints "min, ps" "1%, ps" "5%, ps" "median" "max, ps"]
dict for {kind slacks} $estimates {
  set differences {}
  dict for {pin slack} $slacks {
    if {[dict exists $extracted $pin]} {
      lappend differences [expr {[dict get $extracted $pin] - $slack}]
    }
  }
  if {[llength $differences] == 0} {
    error "no endpoint is common to the $kind estimate and the extraction"
  }
  set sorted [lsort -real $differences]
  puts $report [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $kind [llength $sorted] [lindex $sorted 0] \
    [percentile $sorted 0.01] [percentile $sorted 0.05] [percentile $sorted 0.5] [lindex $sorted end]]
}
close $report
puts [read [open $report_dir/hold_estimates.txt]]
