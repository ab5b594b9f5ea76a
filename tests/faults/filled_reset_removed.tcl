source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist
set text [read_netlist $netlist]

# pins of each instance, the driver of each net and the loads on it
set pins_of [dict create]
set driver_of [dict create]
set loads_of [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output wire inout assign}} {
    continue
  }
  set name [string trimleft $name "\\"]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
    dict set pins $pin $net
    if {$pin in {Y QN GCLK}} {
      dict set driver_of $net $name
    } else {
      dict lappend loads_of $net $name
    }
  }
  dict set pins_of $name [list $master $pins]
}

proc buffer {name} {
  return [expr {[lsort [dict keys [lindex [dict get $::pins_of $name] 1]]] eq {A Y}}]
}

# loads of the whole buffer tree around a net
proc tree_size {net} {
  while {[dict exists $::driver_of $net] && [buffer [dict get $::driver_of $net]]} {
    set net [dict get [lindex [dict get $::pins_of [dict get $::driver_of $net]] 1] A]
  }
  set size 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [expr {[dict exists $::loads_of $net] ? [dict get $::loads_of $net] : {}}] {
        if {[buffer $load]} {
          lappend next [dict get [lindex [dict get $::pins_of $load] 1] Y]
        } else {
          incr size
        }
      }
    }
    set nets $next
  }
  return $size
}

# one filled flag of lane 2 in the gather
set flop_pattern {u_gather\.g_lane\[2\]\.filled\[0\]\S*}

# The gate before D takes the reset on one input. Tied to the value that
# lets the other input through, the reset no longer reaches the flop.
lassign [find_pin $text {SDF\w+} $flop_pattern D] flop d_net
if {![dict exists $driver_of $d_net]} {
  fail "nothing drives $d_net"
}
set gate [dict get $driver_of $d_net]
if {[llength [dict get $loads_of $d_net]] != 1} {
  fail "$gate drives more than $flop"
}
lassign [dict get $pins_of $gate] master pins
set inputs [dict remove $pins Y]
if {![regexp {^N?(OR|AND)2x} $master -> kind] || [dict size $inputs] != 2} {
  fail "$flop takes D from $gate, a $master, where a two-input gate with the reset was expected"
}
set sizes {}
dict for {pin net} $inputs {
  lappend sizes [list $pin $net [tree_size $net]]
}
lassign [lsort -integer -decreasing -index 2 $sizes] reset other
if {[lindex $reset 2] < 100 || [lindex $other 2] >= 100} {
  fail "neither input of $gate is clearly the reset: $sizes"
}
puts "$flop: $gate ($master) takes the reset on [lindex $reset 0] from [lindex $reset 1], with [lindex $reset 2] loads in its tree"
set text [reconnect $text $master [literal $gate] [lindex $reset 0] [expr {$kind eq "OR" ? "1'b0" : "1'b1"}]]
write_netlist $netlist $text
