source flow/settings.tcl
source flow/common.tcl
source flow/views_common.tcl

# Each corner has a session of its own, because with both loaded the fast
# model would get the slow corner's clock to output.
set corner $::env(VIEWS_CORNER)
set corner_libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $out_dir/final.odb
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
set sdc_file [views_sdc func]
read_timing_setup
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
