source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $out_dir/7_route.odb
file mkdir $report_dir

# Fill of both flavours, without decap cells, whose metal can break spacing to
# the routed wires.
filler_placement $fill_masters
check_placement -verbose -report_file_name $report_dir/final_legality.rpt

global_connect
check_supplies
save_stage final
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $out_dir/final.v
