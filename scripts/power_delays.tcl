source flow/settings.tcl

# the same netlist and parasitics as the power analysis, at TT and without
# the constraints' derates
set netlist $::env(POWER_NETLIST)
set def_file $::env(POWER_DEF)
set spef_file $::env(POWER_SPEF)
set power_dir $::env(POWER_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $typical_libs {
  read_liberty $lib
}
if {$spef_file ne ""} {
  read_verilog $netlist
  link_design $design
  read_sdc $sdc_file
  read_spef $spef_file
} else {
  read_def $def_file
  read_sdc $sdc_file
  source $rc_script
  estimate_parasitics -placement
}
unset_timing_derate
set_propagated_clock [all_clocks]

write_sdf -include_typ -digits 2 $power_dir/delays.sdf

# the mean arrival of each clock at its registers, which the replay adds to
# the inputs of that clock
set clock_pins [all_registers -clock_pins]
foreach clock {core_clk apb_clk} {
  set total 0.0
  set count 0
  foreach pin $clock_pins {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock pin of $clock has an arrival"
  }
  puts [format "mean arrival %s %.4f ns over %d registers" $clock [expr {$total / $count / 1000.0}] $count]
}
