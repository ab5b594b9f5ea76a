source flow/settings.tcl
source flow/common.tcl
source flow/clock_report.tcl

# One database, mode and corner a session: setup at SS, hold and the hold
# buffers at FF. The mode is named by the constraints file.
regexp {_(\w+)\.sdc$} $sdc_file -> mode
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "hold"}]
set stage [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "final"}]
set paths_dir [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : $report_dir}]
set unbuffered [expr {[info exists ::env(PATHS_UNBUFFERED)] && $::env(PATHS_UNBUFFERED)}]
if {$report ni {setup hold buffers}} {
  error "PATHS_REPORT must be setup, hold or buffers, not $report"
}
set corner [expr {$report eq "setup" ? "slow" : "fast"}]
if {[info exists ::env(PATHS_CORNER)]} {
  set corner $::env(PATHS_CORNER)
}
if {$corner ni {slow fast}} {
  error "PATHS_CORNER must be slow or fast, not $corner"
}
set side [expr {$report eq "setup" ? "max" : "min"}]
set name ${stage}[expr {$unbuffered ? "_unbuffered" : ""}]_${mode}_${report}_$corner

define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty -corner $corner $lib
}
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_timing_setup
set block [ord::get_db_block]
file mkdir $paths_dir

proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# The repair names its hold buffers hold1, hold2 and so on. Taking them out
# gives the tree as it stood before its hold repair, apart from the few cells
# that the repair resized.
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set kept_buffers {}
if {$unbuffered} {
  set buffers [hold_buffers]
  remove_buffers [get_cells $buffers]
  set kept_buffers [hold_buffers]
  puts "hold buffers taken out: [expr {[llength $buffers] - [llength $kept_buffers]}] of [llength $buffers]"
}

# extracted parasitics where the design is routed, else estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $paths_dir/paths_$name.spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef -corner $corner $spef
  file delete $spef
  set parasitics "extracted parasitics"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "parasitics estimated from the placement"
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# the leaf net and the nearest clock gate above a register's clock pin
set clock_nets [dict create]
proc clock_branch {inst} {
  set pin [clock_pin $inst]
  set net [$pin getNet]
  set leaf [$net getName]
  if {![dict exists $::clock_nets $leaf]} {
    lassign [clock_path $pin] port gates
    dict set ::clock_nets $leaf [lindex $gates end]
  }
  return [list $leaf [dict get $::clock_nets $leaf]]
}

set class_order {
  "forward loop" "forward engine, other" "backward loop" "metric-store write" "metric-store read"
  "combiner" "stager port" "stager, other" "gather" "lane, other" "data ports" "APB ports"
  "crossings" "resets" "test controls" "clock gate enables" "registers and bridge"
  "scan within a leaf" "scan across leaves" "scan across gates" "scan ports" "other"
}
set port_classes {
  scan_in* "scan ports" scan_out* "scan ports" *_rst_n "resets" scan_en "test controls" test_mode "test controls"
  llr_* "data ports" ext_* "data ports" apb_* "APB ports"
}

proc pin_parts {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst terminal]} {
    return [list [[ord::get_db_block] findInst $inst] $inst $terminal]
  }
  return [list "" $name ""]
}

proc is_macro {inst} {
  return [expr {$inst ne "" && [[$inst getMaster] getName] eq $::macro_master}]
}

# A path is classed by its start and end pins, in this order: ports, scan
# paths, crossings, resets, SRAM ports and then the unit of the endpoint.
proc path_class {end} {
  set start [get_property $end startpoint]
  lassign [pin_parts $start] start_inst start_name
  lassign [pin_parts [get_property $end endpoint]] end_inst end_name end_terminal
  foreach {pattern class} $::port_classes {
    if {($start_inst eq "" && [string match $pattern $start_name]) || ($end_inst eq "" && [string match $pattern $end_name])} {
      return $class
    }
  }
  if {$end_terminal eq "SI" && $start_inst ne "" && [clock_pin $start_inst] ne ""} {
    lassign [clock_branch $start_inst] start_leaf start_gate
    lassign [clock_branch $end_inst] end_leaf end_gate
    if {$start_leaf eq $end_leaf} {
      return "scan within a leaf"
    }
    return [expr {$start_gate eq $end_gate ? "scan across leaves" : "scan across gates"}]
  }
  set clocks [lmap property {startpoint_clock endpoint_clock} {
    set clock [get_property $end $property]
    expr {$clock in {"" NULL} ? "" : [get_name $clock]}
  }]
  if {[lindex $clocks 0] ne [lindex $clocks 1] || [string match *_sync.* $end_name]} {
    return "crossings"
  }
  if {[string match u_*reset*.u_sync.* $start_name]} {
    return "resets"
  }
  foreach inst [list $end_inst $start_inst] name [list $end_name $start_name] direction {write read} {
    if {[is_macro $inst]} {
      return [expr {[string match $::stager_pattern $name] ? "stager port" : "metric-store $direction"}]
    }
  }
  foreach {pattern class} {
    u_lane*.u_forward.metric* "forward loop" u_lane*.u_forward.* "forward engine, other"
    u_lane*.u_backward.beta* "backward loop" u_lane*.u_combiner.* "combiner"
  } {
    if {[string match $pattern $end_name]} {
      return $class
    }
  }
  if {$end_inst ne "" && [[$end_inst getMaster] findMTerm GCLK] ne "NULL"} {
    return "clock gate enables"
  }
  foreach {pattern class} {
    u_gather.* "gather" u_lane* "lane, other" u_stager.* "stager, other" u_regs.* "registers and bridge"
    u_bridge.* "registers and bridge"
  } {
    if {[string match $pattern $end_name]} {
      return $class
    }
  }
  return "other"
}

# the worst path to every endpoint
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set classes [dict create]
set seen [dict create]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  set class [path_class $end]
  dict set seen $endpoint $class
  dict lappend classes $class $end
}
if {[dict size $seen] == 0} {
  error "no timed endpoint in mode $mode"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Data path, clock and margin of one path. The limit is the largest of the
# terms that eat into the slack: for setup a cell, a wire, the skew or the
# uncertainty, and for hold the skew, the uncertainty or the hold time.
proc path_terms {end side} {
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  lassign [pin_parts $start] start_inst
  set launch [get_property [lindex $points 0] arrival]
  set launch_delay 0.0
  set skew_name "skew"
  if {$start_inst eq ""} {
    set skew_name "input delay and skew"
  } elseif {![$end is_path_delay]} {
    set clock [clock_pin $start_inst]
    set edge [clock_arrival "[$start_inst getName]/[[$clock getMTerm] getName]" $::corner]
    set clock_arrival [lindex $edge [expr {$side eq "max" ? 1 : 0}]]
    set launch_delay [expr {$launch - $clock_arrival}]
    set launch $clock_arrival
  } else {
    set launch_delay $launch
    set launch 0.0
  }

  set depth 0
  set hold_buffers 0
  set largest_cell [list $launch_delay "cell [get_full_name $start]"]
  set largest_wire {0.0 ""}
  set previous [get_property [lindex $points 0] arrival]
  set listing [list [format "%9.1f %7.1f  %s" $previous $launch_delay [get_full_name $start]]]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    lassign [pin_parts $pin] inst
    if {$inst ne "" && [get_property $pin direction] eq "output"} {
      incr depth
      if {[is_hold_buffer $inst]} {
        incr hold_buffers
      }
      set master [[$inst getMaster] getName]
      lappend listing [format "%9.1f %7.1f  %s (%s)" $arrival $delay [get_full_name $pin] $master]
      if {$delay > [lindex $largest_cell 0]} {
        set largest_cell [list $delay "cell [get_full_name $pin] ($master)"]
      }
    } else {
      lappend listing [format "%9.1f %7.1f  %s" $arrival $delay [get_full_name $pin]]
      if {$delay > [lindex $largest_wire 0]} {
        set largest_wire [list $delay "wire to [get_full_name $pin]"]
      }
    }
  }
  set data [expr {$previous - $launch}]

  set required [get_property $end required]
  set capture [ps [$end target_clk_delay]]
  set target [ps [$end target_clk_arrival]]
  set pessimism [ps [$end check_crpr]]
  set margin [ps [$end margin]]
  set check [expr {[$end is_output_delay] ? "output delay" : ($side eq "max" ? "setup time" : "hold time")}]
  if {[$end is_path_delay]} {
    set skew 0.0
    set uncertainty 0.0
    set clock_line "bounded by set_max_delay, clock latency ignored"
  } elseif {$side eq "max"} {
    set skew [expr {$launch - $capture - $pessimism}]
    set uncertainty [expr {$target + $pessimism - $margin - $required}]
  } else {
    set skew [expr {$capture + $pessimism - $launch}]
    set uncertainty [expr {$required - $target - $pessimism - $margin}]
  }
  if {![$end is_path_delay]} {
    set clock_line [format "launch %.1f, capture %.1f, pessimism removed %.1f, %s %.1f, uncertainty %.1f, %s %.1f" \
      $launch $capture [expr {abs($pessimism)}] $skew_name $skew $uncertainty $check $margin]
  }

  set candidates [list [list $skew $skew_name] [list $uncertainty "uncertainty"]]
  if {$side eq "max"} {
    lappend candidates $largest_cell $largest_wire
  }
  if {$side eq "min" || [$end is_output_delay]} {
    lappend candidates [list $margin $check]
  }
  set limit [lindex [lsort -real -decreasing -index 0 $candidates] 0]
  return [dict create depth $depth hold_buffers $hold_buffers data $data skew $skew \
    limit [format "%s %.1f" [lindex $limit 1] [lindex $limit 0]] clock $clock_line listing $listing]
}

proc count_below {ends limit} {
  set count 0
  foreach end $ends {
    if {[get_property $end slack] < $limit} {
      incr count
    }
  }
  return $count
}

if {$report in {setup hold}} {
  set table [list "$report paths of $stage[expr {$unbuffered ? " without its hold buffers" : ""}], mode $mode,\
    [expr {$corner eq "slow" ? "SS" : "FF"}], $parasitics, times in ps"]
  if {[llength $kept_buffers] > 0} {
    lappend table "hold buffers that could not be taken out: $kept_buffers"
  }
  # endpoints under the margin to which the repair works, where it has one
  set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
  set under [expr {$margin > 0 ? [list "< $margin"] : {}}]
  lappend table "" [format "%-22s %9s %7s[string repeat " %7s" [llength $under]] %8s %5s %7s %7s  %s" \
    class endpoints failing {*}$under slack depth data skew limit]
  set examples {}
  foreach class $class_order {
    if {![dict exists $classes $class]} {
      continue
    }
    set class_ends [dict get $classes $class]
    set worst [lindex $class_ends 0]
    set terms [path_terms $worst $side]
    set depth [dict get $terms depth]
    if {[dict get $terms hold_buffers] > 0} {
      append depth "/[dict get $terms hold_buffers]h"
    }
    set counts [list [count_below $class_ends 0]]
    if {$margin > 0} {
      lappend counts [count_below $class_ends $margin]
    }
    lappend table [format "%-22s %9d[string repeat " %7d" [llength $counts]] %8.1f %5s %7.1f %7.1f  %s" $class \
      [llength $class_ends] {*}$counts [get_property $worst slack] $depth [dict get $terms data] [dict get $terms skew] \
      [dict get $terms limit]]
    lappend examples "$class: slack [format %.1f [get_property $worst slack]]" \
      "  from [get_full_name [get_property $worst startpoint]]" \
      "  to   [get_full_name [get_property $worst endpoint]]" \
      "  clock: [dict get $terms clock]" \
      "     time   delay  pin" {*}[lmap line [dict get $terms listing] {string cat "  " $line}] ""
  }
  if {$margin > 0} {
    lappend table "" "The column < $margin counts endpoints under the margin to which the repair works, in ps."
  } else {
    lappend table ""
  }
  lappend table \
    "Depth counts the cells after the launching register or port, and h marks hold buffers among them." \
    "Skew is the part of the clock that eats into the slack, after the common path pessimism is removed." \
    "On a path from an input port it includes the port's input delay." ""
  puts [join $table "\n"]
  set file [open $paths_dir/paths_$name.txt w]
  puts $file [join [concat $table $examples] "\n"]
  close $file
  exit
}

# hold buffers by the class of the worst hold path through each
set buffer_classes [dict create]
set untimed {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set through [find_timing_paths -through [get_pins $output] -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $through] == 0} {
    lappend untimed [$inst getName]
    dict incr buffer_classes "untimed"
    continue
  }
  dict incr buffer_classes [path_class [lindex $through 0]]
}

# placed cells by origin
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance [$inst getName]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    set kind "fill"
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind "taps"
  } elseif {[$master isBlock]} {
    set kind "SRAMs"
  } elseif {[string match $::spare_prefix* $instance]} {
    set kind "spare cells"
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind "tie cells"
  } elseif {[is_hold_buffer $inst]} {
    set kind "hold buffers"
  } elseif {[string match *_port_buffer $instance]} {
    set kind "port buffers"
  } elseif {[string match clkbuf_* $instance] || [string match *_clock_buffer $instance]} {
    set kind "clock tree buffers"
  } elseif {[regexp {^\w+_cell_\d+$} $instance]} {
    set kind "ECO cells"
  } elseif {[regexp {^[a-z]+(_[a-z]+)*\d+$} $instance]} {
    set kind "other repair cells"
  } elseif {[regexp {^_\d+_$} $instance] || [string match u_* $instance] || [string match {clockgate$_*} $instance]} {
    set kind "logic from synthesis"
  } else {
    set kind "other"
  }
  dict incr kinds $kind
}

set lines [list "hold buffers of $stage by the class of the worst hold path through each, mode $mode,\
  [expr {$corner eq "slow" ? "SS" : "FF"}], $parasitics" "" \
  [format "%-22s %8s %10s" class buffers endpoints]]
set total 0
foreach class [concat $class_order untimed] {
  set buffers [expr {[dict exists $buffer_classes $class] ? [dict get $buffer_classes $class] : 0}]
  set endpoints [expr {[dict exists $classes $class] ? [llength [dict get $classes $class]] : 0}]
  if {$buffers + $endpoints > 0} {
    lappend lines [format "%-22s %8d %10d" $class $buffers $endpoints]
    incr total $buffers
  }
}
lappend lines [format "%-22s %8d %10d" total $total [dict size $seen]]
if {[llength $untimed] > 0} {
  lappend lines "untimed: [lrange $untimed 0 19][expr {[llength $untimed] > 20 ? " ..." : ""}]"
}
lappend lines "" [format "%-22s %8s" cells count]
set placed 0
foreach kind {"logic from synthesis" "clock tree buffers" "hold buffers" "port buffers" "other repair cells" "ECO cells" "spare cells" "tie cells" "other"} {
  if {[dict exists $kinds $kind]} {
    lappend lines [format "%-22s %8d" $kind [dict get $kinds $kind]]
    incr placed [dict get $kinds $kind]
  }
}
lappend lines [format "%-22s %8d" "standard cells" $placed]
foreach kind {SRAMs taps fill} {
  if {[dict exists $kinds $kind]} {
    lappend lines [format "%-22s %8d" $kind [dict get $kinds $kind]]
  }
}
puts [join $lines "\n"]
set file [open $paths_dir/paths_$name.txt w]
puts $file [join $lines "\n"]
close $file
if {[dict exists $kinds other]} {
  error "[dict get $kinds other] cells have a name of no known origin"
}
