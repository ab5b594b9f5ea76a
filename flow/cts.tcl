source flow/settings.tcl
source flow/common.tcl
source flow/clock_report.tcl

# setup is repaired at SS and hold at FF, both in one session
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out_dir/4_place.odb
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
file mkdir $report_dir

# A port that meets logic gets a buffer of its own next to its pin. The
# buffers are kept out of the repairs, which would take them out again.
proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in [list $core_clock $test_clock]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer $inst] && ![is_scan_flop $inst]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  # The port's own net keeps its name, which the netlist gives the port, so
  # the cells move to a new net behind the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inside [odb::dbNet_create $block "${name}_inside"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
puts "port buffers: [llength $port_buffers]"
set_dont_touch [get_cells $port_buffers]

# The SRAMs would be balanced against the flops as sinks of their own, so
# their clock pins stay off the tree until it is built.
set sram_clock_nets [dict create]
foreach macro [macros_in_row_order] {
  set pin [$macro findITerm $sram_clock_pin]
  dict set sram_clock_nets [$macro getName] [$pin getNet]
  $pin disconnect
}

# each lane's root gate above its channel, beside its SRAM's clock pin
proc beside_clock_pin {macro} {
  lassign [[$macro findITerm $::sram_clock_pin] getAvgXY] found x y
  return [list $x [expr {[[$macro getBBox] yMax] + [dbu $::macro_halo]}]]
}
foreach macro [macros_in_row_order] {
  set driver [net_driver [dict get $sram_clock_nets [$macro getName]]]
  if {$driver eq "" || [[[$driver getInst] getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  [$driver getInst] setLocation {*}[beside_clock_pin $macro]
}
detailed_placement

# The tree builder would move the clock gates to suit its own branches, so
# they are held where they stand until it is done.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    $inst setPlacementStatus FIRM
    lappend clock_gates $inst
  }
}

set tree_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers]
foreach {option value} [list -max_skew $clock_max_skew -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter] {
  if {$value ne ""} {
    lappend tree_args $option $value
  }
}
puts "clock tree: $tree_args"
clock_tree_synthesis {*}$tree_args
report_cts -out_file $report_dir/cts.rpt

# spare flops are protected once the tree has reached their clock pins
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# the net and every net behind its buffers, each with its driver's late arrival at FF
proc clock_taps {net} {
  set taps {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach tap $queue {
      set driver [net_driver $tap]
      set arrival 0.0
      if {$driver ne ""} {
        set arrival [lindex [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" fast] 1]
      }
      lappend taps [list $arrival $tap]
      foreach iterm [$tap getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set queue $next
  }
  return [lsort -real -decreasing -index 0 $taps]
}

proc distance {inst net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set own [$inst getBBox]
  return [um [expr {abs([$box xMin] - [$own xMin]) + abs([$box yMin] - [$own yMin])}]]
}

# The SRAM's clock pin is a heavy load, so each SRAM gets a clock buffer of
# its own beside the pin. The buffer is fed from the SRAM's own clock net, or
# from a net behind its buffers. The SRAM's view is typical only, so its
# clock to output does not grow at SS while the lead does, and too large a
# lead breaks hold at the registers that capture its read data. Of the taps
# near the SRAM, the one with the smallest lead at FF above the aim is taken,
# or the largest lead where none reaches the aim.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach macro [macros_in_row_order] {
  set pin [$macro findITerm $sram_clock_pin]
  set name [$macro getName]
  set plain [string map {\\ {} [ _ ] {} . _} $name]
  set buffer [odb::dbInst_create $block $buffer_master "${plain}_clock_buffer"]
  $buffer setLocation {*}[beside_clock_pin $macro]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${plain}_clock"]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set input [$buffer findITerm A]

  set earliest ""
  foreach flop [sram_drivers $macro] {
    set early [lindex [clock_arrival "[$flop getName]/CLK" fast] 0]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  set candidates {}
  foreach tap [clock_taps [dict get $sram_clock_nets $name]] {
    lassign $tap arrival net
    if {$arrival <= $earliest - $sram_clock_lead_aim} {
      lappend candidates [list [distance $buffer $net] $arrival $net]
    }
  }
  set best [dict get $sram_clock_nets $name]
  set best_lead ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $sram_tap_tries-1] {
    lassign $candidate length arrival net
    $input connect $net
    estimate_parasitics -placement
    set lead [lindex [sram_clock_lead $macro fast] 0]
    $input disconnect
    puts [format "sram clock %s: tap %s at %.1f ps, %.1f um away, lead %.1f ps" $name [$net getName] $arrival $length $lead]
    if {$best_lead eq "" || ($lead >= $sram_clock_lead_aim && ($lead < $best_lead || $best_lead < $sram_clock_lead_aim)) ||
        ($lead < $sram_clock_lead_aim && $lead > $best_lead)} {
      set best $net
      set best_lead $lead
    }
  }
  $input connect $best
  puts "sram clock $name: tap [$best getName]"
}
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# The constraints are read again, so that port budgets count from the mean
# arrival of the tree. The input delays of the first reading are taken off
# before, since the second would replace them one clock at a time.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
}
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

source flow/scan_order.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_legality.rpt
estimate_parasitics -placement

write_clock_report $report_dir/cts_clock.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
save_stage 6_cts
write_verilog -remove_cells [list $tap_master] $out_dir/6_cts.v
