# early and late arrival of a rising clock edge at a pin, in one corner
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock edge reaches $pin in corner $corner"
  }
  return [list $early $late]
}

# registers in the fan-in of an SRAM's inputs, a few cells deep
proc register_sources {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set sources {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend sources {*}[register_sources $term [expr {$depth - 1}]]
    }
  }
  return $sources
}

proc sram_drivers {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $::sram_clock_pin} {
      lappend flops {*}[register_sources $iterm 3]
    }
  }
  return [lsort -unique $flops]
}

# The lead is taken as a hold check sees it: the earliest edge at the
# driving flops less the latest at the SRAM, derates included.
proc sram_clock_lead {macro corner} {
  set earliest ""
  foreach flop [sram_drivers $macro] {
    set early [lindex [clock_arrival "[$flop getName]/CLK" $corner] 0]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  if {$earliest eq ""} {
    error "no register drives SRAM [$macro getName]"
  }
  set late [lindex [clock_arrival "[$macro getName]/$::sram_clock_pin" $corner] 1]
  return [list [expr {$earliest - $late}] $earliest $late]
}

# Latency of each flop's clock pin, midway between early and late as the
# port budgets take it, with the clock gate nearest above the flop.
proc flop_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || ![is_scan_flop $inst]} {
      continue
    }
    lassign [clock_arrival [get_full_name $pin] $corner] early late
    set gate [lindex [lindex [clock_path [$inst findITerm CLK]] 1] end]
    lappend latencies [list [expr {($early + $late) / 2.0}] $gate]
  }
  return $latencies
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

proc write_clock_report {file} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %6s %9s %9s %9s %9s" clock corner flops "min, ps" "mean, ps" "max, ps" "skew, ps"]
  set branches [dict create]
  foreach clock [list $::core_clock $::test_clock] {
    foreach corner {slow fast} {
      set latencies [flop_latencies $clock $corner]
      lassign [spread [lmap item $latencies {lindex $item 0}]] low mean high skew
      puts $report [format "%-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $latencies] $low $mean $high $skew]
      foreach item $latencies {
        lassign $item latency gate
        if {$gate eq ""} {
          set gate "($clock, no gate)"
        }
        dict lappend branches $gate $corner $latency
      }
    }
  }
  puts $report ""

  # each gated branch, by the gate nearest above its flops
  puts $report [format "%-44s %6s %9s %9s %9s %9s %9s %9s" "branch" flops "SS mean" "SS min" "SS skew" "FF mean" "FF min" "FF skew"]
  foreach gate [lsort -dictionary [dict keys $branches]] {
    set by_corner [dict create slow {} fast {}]
    foreach {corner latency} [dict get $branches $gate] {
      dict lappend by_corner $corner $latency
    }
    lassign [spread [dict get $by_corner slow]] slow_low slow_mean slow_high slow_skew
    lassign [spread [dict get $by_corner fast]] fast_low fast_mean fast_high fast_skew
    puts $report [format "%-44s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $gate [llength [dict get $by_corner slow]] \
      $slow_mean $slow_low $slow_skew $fast_mean $fast_low $fast_skew]
  }
  puts $report ""

  # sram clock lead
  set failing 0
  puts $report [format "%-40s %9s %9s %9s %9s %9s %9s" "SRAM clock lead, ps" "lead FF" "flops FF" "SRAM FF" "lead SS" "flops SS" "SRAM SS"]
  foreach macro [macros_in_row_order] {
    lassign [sram_clock_lead $macro fast] lead flops sram
    lassign [sram_clock_lead $macro slow] slow_lead slow_flops slow_sram
    puts $report [format "%-40s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [$macro getName] $lead $flops $sram $slow_lead $slow_flops $slow_sram]
    if {$lead < $::sram_clock_lead_min} {
      incr failing
    }
  }
  puts $report "SRAMs under the lead of $::sram_clock_lead_min ps at FF: $failing"
  puts $report ""

  # skew between launch and capture, clock gates included
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    puts $report "corner $corner, skew on timed paths:"
    puts $report [sta::redirect_string_end]
  }
  close $report
  return $failing
}
