source flow/settings.tcl
source flow/common.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out_dir/8_patch.odb
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $report_dir
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_low-$signal_layer_high
set violations [route_in_detail eco_route_drc]
if {$violations > 0} {
  write_db $out_dir/9_eco_violations.odb
  error "detailed route leaves $violations violations: $report_dir/eco_route_drc.rpt"
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules: $report_dir/eco_antennas.rpt"
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco.spef
}

# The patch is timed through each of its pins. A slack under the margin
# stops the stage: repair must then be written for those nets alone.
set file [open $out_dir/8_patch.nets]
set patched [split [string trim [read $file]] "\n"]
close $file
set report [open $report_dir/eco_timing.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach name $patched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach {kind corner} {max slow min fast min slow} {
      set path [find_timing_paths -through $pin -path_delay $kind -corner $corner]
      if {$path eq ""} {
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      puts $report [format "%-4s %-5s %8.1f ps through %s" $kind $corner $slack [get_full_name $pin]]
      if {$kind eq "max"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
  }
}
puts $report "worst setup through the patch: $worst_setup ps"
puts $report "worst hold through the patch: $worst_hold ps"
close $report
puts "worst setup through the patch: $worst_setup ps, worst hold: $worst_hold ps"
if {$worst_setup < $eco_slack_margin || $worst_hold < $eco_slack_margin} {
  error "the patch misses timing: $report_dir/eco_timing.txt"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
check_supplies
save_stage 9_eco
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $out_dir/9_eco.v
