source flow/settings.tcl
source flow/common.tcl

# the specification's limit on flip-flops behind a clock gate
set limit_pct 85.0

set database $::env(CHECK_DB)
if {![file readable $database]} {
  puts "FAIL check-gating: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# latches (DHL, DLL) and clock gates are sequential too, but no flip-flops
proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $master] &&
                [$master findMTerm CLK] ne "NULL" && ![regexp {^D[HL]Lx} [$master getName]]}]
}

# A lane's root gate is a gate of the lane with no gate above it and other
# gates below it.
set gates_below [dict create]
set top_gates {}
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_gate $master]} {
    lassign [clock_path [$inst findITerm CLK]] port above
    if {[llength $above] > 0} {
      dict incr gates_below [lindex $above end]
    } else {
      lappend top_gates [$inst getName]
    }
  } elseif {[is_flop $master] && [string match $spare_prefix* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[is_flop $master]} {
    lappend flops $inst
  }
}
set lane_roots [dict create]
foreach gate $top_gates {
  if {[dict exists $gates_below $gate] && [regexp $lane_pattern $gate]} {
    dict set lane_roots $gate 1
  }
}

set gated 0
set ungated 0
set lane_root_alone 0
set examples {}
foreach flop $flops {
  lassign [clock_path [$flop findITerm CLK]] port gates
  if {$port ni [list $core_clock $test_clock]} {
    puts "FAIL check-gating: the clock of [$flop getName] leads to '$port', not to a clock port"
    exit 1
  }
  if {[llength $gates] == 0} {
    incr ungated
    continue
  }
  incr gated
  if {[llength $gates] == 1 && [dict exists $lane_roots [lindex $gates 0]]} {
    incr lane_root_alone
    if {[llength $examples] < 3} {
      lappend examples [$flop getName]
    }
  }
}
set total [llength $flops]
if {$total == 0} {
  puts "FAIL check-gating: no flip-flops in $database"
  exit 1
}

# Spare flops take no part in the function, so they are left out of the
# figure. The limit must also hold with them counted as they are clocked,
# and with them counted as ungated.
set spare_gated 0
foreach flop $spare_flops {
  lassign [clock_path [$flop findITerm CLK]] port gates
  if {$port ni [list $core_clock $test_clock]} {
    puts "FAIL check-gating: the clock of [$flop getName] leads to '$port', not to a clock port"
    exit 1
  }
  if {[llength $gates] > 0} {
    incr spare_gated
  }
}
set share [expr {100.0 * $gated / $total}]
set spares [llength $spare_flops]
set share_as_clocked [expr {100.0 * ($gated + $spare_gated) / ($total + $spares)}]
set share_ungated [expr {100.0 * $gated / ($total + $spares)}]
set verdict [expr {min($share, $share_as_clocked, $share_ungated) >= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s check-gating: %.2f%% of flip-flops behind a clock gate, %d of %d in %s, limit %.0f%%; %d on an ungated clock; with the %d spare flip-flops, %d of them gated, %.2f%%, or %.2f%% with all of them counted as ungated" \
  $verdict $share $gated $total [file tail $database] $limit_pct $ungated $spares $spare_gated $share_as_clocked $share_ungated]

# The plan hangs no lane register from the lane's root gate alone, so that
# an idle lane's clock stops at its own register groups.
set plan_verdict [expr {[dict size $lane_roots] > 0 && $lane_root_alone == 0 ? "PASS" : "FAIL"}]
puts "$plan_verdict check-gating: $lane_root_alone flip-flops on a lane's root gate alone, of [dict size $lane_roots] root gates, the plan allows none[expr {[llength $examples] ? ", such as [join $examples {, }]" : ""}]"
exit [expr {$verdict ne "PASS" || $plan_verdict ne "PASS"}]
