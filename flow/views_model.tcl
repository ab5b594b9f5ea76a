source flow/settings.tcl
source flow/common.tcl
source flow/views_common.tcl

# Each corner has a session of its own, because with both loaded the fast
# model would get the slow corner's clock to output.
set corner $::env(VIEWS_CORNER)
set corner_libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $out_dir/$layout.odb
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
set sdc_file [views_sdc func]
read_timing_setup
set_propagated_clock [all_clocks]

# VIEWS_DERATES=0 leaves the derates out, only to show that the comparison
# with the block fails on such a model
set derated [expr {![info exists ::env(VIEWS_DERATES)] || $::env(VIEWS_DERATES) ne "0"}]
if {!$derated} {
  unset_timing_derate
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file mkdir $views_dir/check
set model $views_dir/check/${design}_$corner
write_timing_model -library_name ${design}_$corner -cell_name $design $model.raw

# arrivals at the outputs on rising clock edges:
# {PORT CLOCK} {rise_early rise_late fall_early fall_late}
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [get_ports -filter "direction == output" *] {
    sta::redirect_string_begin
    report_arrival -digits 4 $port
    set text [sta::redirect_string_end]
    foreach {-> clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
      dict set arrivals [list [get_full_name $port] $clock] [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $arrivals
}

# The model writer derates the setup and hold checks at the inputs, but not
# the arcs from a clock to an output. Each of those is scaled by the ratio of
# the block's derated arrival to its nominal one at that output, for each edge
# and early and late apart, which on paths with an SRAM also carries the
# SRAM's 10%.
set ratios [dict create]
if {$derated} {
  set derated_arrivals [output_arrivals]
  unset_timing_derate
  set nominal [output_arrivals]
  dict for {key values} $derated_arrivals {
    if {![dict exists $nominal $key]} {
      error "output [lindex $key 0] has no nominal arrival from [lindex $key 1]"
    }
    set scale {}
    foreach derated_value $values nominal_value [dict get $nominal $key] {
      if {$nominal_value <= 0} {
        error "output [lindex $key 0] arrives at $nominal_value ps from [lindex $key 1], no ratio for its derate"
      }
      lappend scale [expr {$derated_value / $nominal_value}]
    }
    dict set ratios $key $scale
  }
}

# The derates of each clock to output table, or nothing for other tables
proc derate_table {pin text table} {
  if {![regexp {timing_type : (\w+);} $text -> type] || $type ni {rising_edge falling_edge}} {
    return ""
  }
  if {$table ni {cell_rise cell_fall} || !$::derated} {
    return ""
  }
  if {$type ne "rising_edge" || ![regexp {related_pin : "(\S+)";} $text -> clock]} {
    error "$pin: a $type arc, for which no derate was measured"
  }
  if {![dict exists $::ratios [list $pin $clock]]} {
    error "$pin: an arc from $clock, but the block has no arrival there"
  }
  lassign [dict get $::ratios [list $pin $clock]] rise_early rise_late fall_early fall_late
  set early [regexp {sdf_cond :} $text]
  incr ::scaled_tables
  if {$table eq "cell_rise"} {
    return [list [expr {$early ? $rise_early : $rise_late}] 0]
  }
  return [list [expr {$early ? $fall_early : $fall_late}] 0]
}

set comment $views_comment
if {!$derated} {
  append comment " VIEWS_DERATES=0, without the derates, for the comparison's failing case only"
}
set scaled_tables 0
rewrite_model $model.raw $views_dir/check/${design}_${corner}_unpadded.lib $comment derate_table
file delete $model.raw

if {$derated} {
  set early {}
  set late {}
  foreach values [dict values $ratios] {
    lappend early [lindex $values 0] [lindex $values 2]
    lappend late [lindex $values 1] [lindex $values 3]
  }
  puts [format "model: %d clock to output tables scaled, late by %.4f to %.4f, early by %.4f to %.4f" $scaled_tables \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
