source flow/settings.tcl
source flow/common.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out_dir/6_cts.odb
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $report_dir

# global route
set_routing_layers -signal $signal_layer_low-$signal_layer_high
global_route -congestion_report_file $report_dir/route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
check_placement -verbose -report_file_name $report_dir/route_legality.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The technology LEF of the kit has no antenna rules, so a violation here
# means the rules changed and the flow needs a diode cell.
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules: $report_dir/route_antennas.rpt"
}

route_in_detail

# Hold is repaired once more on extracted wires, since long wires come out
# faster than the global routes foretold. The new buffers are routed as an
# edit of the routed design.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_route.spef
}
report_worst_slack -min -digits 1
report_tns -min -digits 1
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
set violations [route_in_detail]
if {$violations > 0} {
  write_db $out_dir/7_route_violations.odb
  error "detailed route leaves $violations violations: $report_dir/route_drc.rpt"
}

# the parasitics again, of the repaired wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/7_route.spef
save_stage 7_route
