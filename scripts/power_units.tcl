# owners by instance name
proc owner_by_name {name} {
  if {[regexp {^u_lane\[(\d+)\]\.(u_forward|u_backward|u_combiner|u_metric)\.} $name -> lane part]} {
    set parts {u_forward forward u_backward backward u_combiner combiner u_metric {metric store}}
    return "lane $lane [dict get $parts $part]"
  }
  if {[regexp {^u_lane\[(\d+)\]\.} $name -> lane]} {
    return "lane $lane control"
  }
  if {[regexp {^u_lane_(\d+)_u_metric_u_sram} $name -> lane]} {
    return "lane $lane metric store"
  }
  foreach {pattern owner} {
    u_stager* stager
    u_gather* gather
    u_regs* registers
    u_bridge* registers
    u_core_reset* resets
    u_apb_reset* resets
  } {
    if {[string match $pattern $name]} {
      return $owner
    }
  }
  return ""
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_buffer_master {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc is_gate_master {master} {
  string match ICG* [$master getName]
}

proc is_register_master {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# the clock trees from the clock ports; a gate starts a branch of its owner
proc trace_clocks {block} {
  global unit_kind unit_gate unit_clock
  foreach port {core_clk apb_clk} {
    set net [[$block findBTerm $port] getNet]
    set stack [list [list $net root]]
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] net context
      set stack [lrange $stack 0 end-1]
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[info exists unit_kind($inst)]} {
          continue
        }
        if {[is_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set unit_kind($inst) "clock gate"
          set unit_gate($inst) $context
          lappend stack [list [output_net $inst] $inst]
        } elseif {[is_buffer_master $master]} {
          if {$context eq "root"} {
            set unit_kind($inst) "clock root"
          } else {
            set unit_kind($inst) "clock branch"
            set unit_gate($inst) $context
          }
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend stack [list $next $context]
          }
        } elseif {[is_register_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set unit_clock($inst) [expr {$context eq "root" ? "ungated" : "gated"}]
        }
      }
    }
  }
}

# buffer chains that end only at pins of one name
proc chain_ends {inst} {
  global chain_memo
  if {[info exists chain_memo($inst)]} {
    return $chain_memo($inst)
  }
  set chain_memo($inst) other
  set net [output_net $inst]
  set ends {}
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    lappend ends port
  } else {
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      if {[is_buffer_master [$load getMaster]]} {
        lappend ends [chain_ends $load]
      } else {
        lappend ends [[$iterm getMTerm] getName]
      }
    }
  }
  set ends [lsort -unique $ends]
  set result [expr {[llength $ends] == 1 ? [lindex $ends 0] : "other"}]
  set chain_memo($inst) $result
  return $result
}

# whether a buffer chain starts at an input port
proc chain_starts_at_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [is_buffer_master [[$driver getInst] getMaster]]} {
        return [chain_starts_at_port [$driver getInst]]
      }
    }
  }
  return 0
}

proc majority {owners} {
  set counts [dict create]
  foreach owner $owners {
    if {$owner ne ""} {
      dict incr counts $owner
    }
  }
  set best ""
  set most 0
  dict for {owner count} $counts {
    if {$count > $most} {
      set best $owner
      set most $count
    }
  }
  return $best
}

# owner of the loads, through unnamed logic; ports take "ports"
proc owner_of {inst} {
  global unit_owner
  if {[info exists unit_owner($inst)]} {
    return $unit_owner($inst)
  }
  set unit_owner($inst) ""
  set net [output_net $inst]
  set owners {}
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      lappend owners ports
    }
    foreach iterm [loads $net] {
      lappend owners [owner_of [$iterm getInst]]
    }
  }
  set unit_owner($inst) [majority $owners]
  return $unit_owner($inst)
}

# Every instance gets an owner, the unit whose registers it serves, and a
# kind. Registers, gates and macros are owned by name. Synthesized logic and
# repair buffers take the owner that most of their loads have.
proc classify_units {block} {
  global unit_kind unit_owner unit_gate unit_clock
  array unset unit_kind
  array unset unit_owner
  array unset unit_gate
  array unset unit_clock
  set insts [$block getInsts]

  foreach inst $insts {
    set owner [owner_by_name [plain_name $inst]]
    if {$owner ne ""} {
      set unit_owner($inst) $owner
    }
  }
  trace_clocks $block

  foreach inst $insts {
    set master [$inst getMaster]
    if {[info exists unit_kind($inst)]} {
      continue
    }
    set name [plain_name $inst]
    if {[$master isBlock]} {
      set unit_kind($inst) macro
    } elseif {[string match *_port_buffer $name]} {
      set unit_kind($inst) "port buffer"
      set unit_owner($inst) ports
    } elseif {[is_buffer_master $master] && ![info exists unit_owner($inst)]} {
      switch -- [chain_ends $inst] {
        SI {set unit_kind($inst) "scan-in buffer"}
        SE {set unit_kind($inst) "scan enable buffer"}
        default {
          if {![string match hold* $name]} {
            set unit_kind($inst) logic
          } elseif {[chain_starts_at_port $inst]} {
            set unit_kind($inst) "input hold buffer"
          } else {
            set unit_kind($inst) "hold buffer"
          }
        }
      }
    } else {
      set unit_kind($inst) logic
    }
  }

  # inferred gates take the owner of the registers behind them and their buffers
  foreach inst $insts {
    if {$unit_kind($inst) eq "clock gate" && ![info exists unit_owner($inst)]} {
      set owners {}
      set nets [list [output_net $inst]]
      while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [loads $net] {
          set load [$iterm getInst]
          if {[info exists unit_owner($load)]} {
            lappend owners $unit_owner($load)
          } elseif {$unit_kind($load) eq "clock branch"} {
            lappend nets [output_net $load]
          }
        }
      }
      set unit_owner($inst) [majority $owners]
    }
  }

  foreach inst $insts {
    switch -- $unit_kind($inst) {
      "clock root" {set unit_owner($inst) clock}
      "clock branch" {
        set gate $unit_gate($inst)
        set unit_owner($inst) $unit_owner($gate)
      }
      default {owner_of $inst}
    }
  }

  # branch buffers of an inferred gate are known only now
  foreach inst $insts {
    if {$unit_kind($inst) eq "clock branch" && $unit_owner($inst) eq ""} {
      set unit_owner($inst) $unit_owner($unit_gate($inst))
    }
    if {$unit_owner($inst) eq ""} {
      set unit_owner($inst) unknown
    }
  }
}

# the row of the unit tables: lanes are summed, kinds other than logic
# stand on their own
proc unit_row {owner kind} {
  if {[regexp {^lane \d+ (.*)$} $owner -> part]} {
    set owner "lanes, $part"
  }
  switch -- $kind {
    logic {return $owner}
    macro {return "SRAMs"}
    "clock root" {return "clock root"}
    "clock gate" - "clock branch" {
      if {[string match lanes* $owner]} {
        return "clock gates and branches, lanes"
      }
      return "clock gates and branches, others"
    }
    default {return "${kind}s"}
  }
}

proc lane_of {owner} {
  if {[regexp {^lane (\d+) } $owner -> lane]} {
    return $lane
  }
  return ""
}
