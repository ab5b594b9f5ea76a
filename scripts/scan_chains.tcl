#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS PACKAGE.sv

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS PACKAGE.sv"
  exit 2
}
lassign $argv netlist chain_count package

proc fail {message} {
  puts "FAIL scan-trace: $message"
  exit 1
}

if {![file readable $netlist]} {
  fail "no netlist $netlist"
}
set file [open $netlist]
set text [read $file]
close $file

# instances: master, name and pin connections; escaped names end at a space
set loads [dict create]
set masters [dict create]
set connections [dict create]
set scan_flops {}
set statements 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]

  # a port assigned from a net acts as a buffer
  if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)$} $statement -> target source]} {
    set name "assign $target"
    set target [string trimleft $target "\\"]
    set source [string trimleft $source "\\"]
    dict set masters $name assign
    dict set connections $name [dict create A $source Y $target]
    dict lappend loads $source [list $name A]
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output wire inout}} {
    continue
  }
  incr statements
  set name [string trimleft $name "\\"]
  dict set masters $name $master
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
    set net [string trimleft $net "\\"]
    dict set pins $pin $net
    dict lappend loads $net [list $name $pin]
  }
  dict set connections $name $pins
  if {[dict exists $pins SI] && [dict exists $pins QN] && [dict exists $pins SE]} {
    lappend scan_flops $name
  }
}
if {$statements == 0} {
  fail "no instances read from $netlist"
}

# a cell with pins A and Y alone is a buffer or an inverter
proc single_input {name} {
  set pins [dict keys [dict get $::connections $name]]
  return [expr {[lsort $pins] eq {A Y}}]
}

proc inverting {master} {
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB|assign$)} $master]} {
    return 0
  }
  fail "single-input cell $master is neither a buffer nor an inverter"
}

# from a net to the next SI pin or the chain's port, with the inversions passed
proc next_stage {net port} {
  set frontier [list [list $net 0]]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inversions
      if {$net eq $port} {
        lappend found [list port $port $inversions]
      }
      if {![dict exists $::loads $net]} {
        continue
      }
      foreach load [dict get $::loads $net] {
        lassign $load name pin
        set master [dict get $::masters $name]
        set pins [dict get $::connections $name]
        if {$pin eq "SI" && [dict exists $pins QN]} {
          lappend found [list flop $name $inversions]
        } elseif {$pin eq "A" && [single_input $name]} {
          lappend next [list [dict get $pins Y] [expr {$inversions + [inverting $master]}]]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    fail "net $net leads to [llength $found] scan inputs or ports: [lrange $found 0 3]"
  }
  return [lindex $found 0]
}

set chained [dict create]
set lengths {}
set parities {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set step [next_stage "scan_in\[$chain\]" $port]
  set length 0
  set inversions 0
  set first [lindex $step 1]
  set last ""
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[dict exists $chained $flop]} {
      fail "chain $chain passes $flop a second time"
    }
    dict set chained $flop $chain
    incr length
    # the scan flop's only output, QN, inverts
    incr inversions [expr {[lindex $step 2] + 1}]
    set last $flop
    set step [next_stage [dict get $connections $flop QN] $port]
  }
  incr inversions [lindex $step 2]
  if {$length == 0} {
    fail "chain $chain holds no flop"
  }
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  puts [format "chain %2d  %5d flops  %5d inversions  from %s to %s" $chain $length $inversions $first $last]
}

# Every clock gate must pass the clock in shift, so its test enable must come
# from scan_en; a gate that does not is named here, and the simulation shows
# what it breaks.
set drivers [dict create]
dict for {name pins} $connections {
  if {[single_input $name]} {
    dict set drivers [dict get $pins Y] [dict get $pins A]
  }
}
set stray_gates {}
dict for {name pins} $connections {
  if {![dict exists $pins GCLK] || ![dict exists $pins SE]} {
    continue
  }
  set net [dict get $pins SE]
  for {set depth 0} {$depth < 32 && [dict exists $drivers $net]} {incr depth} {
    set net [dict get $drivers $net]
  }
  if {$net ne "scan_en"} {
    lappend stray_gates $name
  }
}
if {[llength $stray_gates] > 0} {
  puts "note: [llength $stray_gates] clock gates take their test enable from elsewhere than scan_en, such as [join [lrange $stray_gates 0 2] {, }]"
}

set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained != 0} {
  fail "$unchained of [llength $scan_flops] scan flops are on no chain"
}

file mkdir [file dirname $package]
set file [open $package w]
puts $file "// written by scripts/scan_chains.tcl from $netlist"
puts $file "package scan_chains;"
puts $file "  localparam int CHAINS = $chain_count;"
puts $file "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "  localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $file "endpackage"
close $file
puts "scan-trace: [dict size $chained] scan flops on $chain_count chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
