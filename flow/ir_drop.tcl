source flow/settings.tcl
source flow/common.tcl

# supply drop at the typical corner, with each macro at its planned power
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $out_dir/4_place.odb
read_timing_setup
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
estimate_parasitics -placement
foreach inst [macros_in_row_order] {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
}
file mkdir $report_dir
set summary [open $report_dir/ir_summary.txt w]
foreach net [list $power_net $ground_net] {
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/ir_$net.csv
  set text [sta::redirect_string_end]
  puts $text
  puts $summary $text
}
close $summary
