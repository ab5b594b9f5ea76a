proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
}

# a constraint that matches nothing only warns in the timer, so any
# warning while the constraints are read stops the flow
proc read_timing_setup {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::sdc_file} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error $message
  }
  if {[regexp {WARNING|ERROR} $warnings]} {
    error "constraints $::sdc_file: every line must match objects of the design"
  }
  source $::rc_script
  set_dont_use $::repair_dont_use
}

proc open_stage {name} {
  read_libraries
  read_db $::out_dir/$name.odb
  read_timing_setup
}

proc save_stage {name} {
  file mkdir $::out_dir
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# the stager first, then the lanes by index
proc macros_in_row_order {} {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set name [$inst getName]
    if {[regexp $::lane_pattern $name -> index]} {
      lappend keyed [list [expr {$index + 1}] $inst]
    } elseif {[string match $::stager_pattern $name]} {
      lappend keyed [list 0 $inst]
    } else {
      error "macro $name belongs to no unit of the row"
    }
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc scan_twin {master_name} {
  foreach {plain scan} $::scan_twins {
    if {[regsub "^${plain}(x\\d+_ASAP7_75t_\\w+)$" $master_name "${scan}\\1" twin]} {
      return $twin
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# walks a clock pin back through gates and buffers to its port;
# returns the port name and the clock gates passed, root side first
proc clock_path {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set gates [linsert $gates 0 [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates]
}

# every supply pin of every cell and macro on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# Every finding of check_setup stops the flow; none is excused. Under the
# flow's constraints each reset pin carries input delays on the clocks that it
# reaches, so the timer judges its paths like any other input's. A warning
# counts even without items. The timer's own warnings and notes, such as
# constraints dropped with the cells that the scan swap replaces, go to the
# log; any other line stops the flow as unparsed.
proc check_constraints {report args} {
  check_setup -verbose {*}$args > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set faults {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^Warning: (.*)$} $line -> warning]} {
      lappend faults $warning
    } elseif {[regexp {^\s+(\S.*)$} $line -> item] && [llength $faults] > 0} {
      lset faults end "[lindex $faults end] $item"
    } elseif {[regexp {^\[(WARNING|INFO) STA-[0-9]+\] } $line]} {
      puts $line
    } else {
      error "check_setup: unparsed line in $report: $line"
    }
  }
  if {[llength $faults] > 0} {
    error "check_setup: [llength $faults] faults, first: [string range [lindex $faults 0] 0 300] (see $report)"
  }
}

proc route_in_detail {{name route_drc}} {
  set report $::report_dir/$name.rpt
  file delete $report
  detailed_route -output_drc $report \
    -bottom_routing_layer $::signal_layer_low -top_routing_layer $::signal_layer_high -verbose 1
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "router violations: $violations"
  return $violations
}
