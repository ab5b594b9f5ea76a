# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take 10% either way and its
# setup and hold windows are widened by 10%.
set sram [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# test controls
set test_controls [get_ports {scan_en test_mode}]
if {$test_hold ne ""} {
    # The mode fixes scan enable and test mode, which also selects the reset path.
    set_case_analysis $test_hold $test_controls
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# llr input
set llr_inputs [get_ports {llr_valid llr_data[*] llr_tag[*] llr_last}]
set_input_delay {*}$core_edge -max $llr_budget $llr_inputs
set_input_delay {*}$core_edge -min 0 $llr_inputs
set_output_delay {*}$core_edge -max $llr_budget [get_ports llr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports llr_ready]

# extrinsic output
set ext_outputs [get_ports {ext_valid ext_data[*] ext_tag[*] ext_index[*] ext_last}]
set_output_delay {*}$core_edge -max $ext_budget $ext_outputs
set_output_delay {*}$core_edge -min 0 $ext_outputs
set_input_delay {*}$core_edge -max $ext_budget [get_ports ext_ready]
set_input_delay {*}$core_edge -min 0 [get_ports ext_ready]

# apb
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chains, 0 to 14 on core_clk and 15 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_budget [expr {$test_share * $core_period}]
set apb_test_budget [expr {$test_share * $apb_period}]
set_input_delay {*}$core_edge -max $core_test_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $core_test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_edge -max $apb_test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max $apb_test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# scan enable and test mode reach both domains
set_input_delay {*}$core_edge -max $core_test_budget $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
set_input_delay {*}$apb_edge -max $apb_test_budget -add_delay $test_controls
set_input_delay {*}$apb_edge -min 0 -add_delay $test_controls

# resets
if {$reset_budget ne ""} {
    # Outside the functional mode the reset pins are timed as data, since test
    # mode lets them drive the resets directly. core_rst_n also reaches the
    # bridge's view of the core reset.
    set_input_delay {*}$core_edge -max $reset_budget [get_ports core_rst_n]
    set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
    set_input_delay {*}$apb_edge -max $reset_budget -add_delay [get_ports core_rst_n]
    set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports core_rst_n]
    set_input_delay {*}$apb_edge -max $reset_budget [get_ports apb_rst_n]
    set_input_delay {*}$apb_edge -min 0 [get_ports apb_rst_n]

    # core_rst_n is timed against core_clk at the core's registers and against
    # apb_clk at the bridge's, each delay counting from its own clock's mean
    # arrival. A launch on apb_clk that ends at a core_clk register or port
    # times the pin against the wrong tree, so it keeps only a bound of one
    # core period and no hold check. The pin is held inactive while the chains
    # shift and changes only between loads.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -through [get_ports core_rst_n] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks apb_clk] -through [get_ports core_rst_n] -to [get_clocks core_clk]

    # the same for a launch on core_clk at the bridge's registers
    set_max_delay -ignore_clock_latency $apb_period -from [get_clocks core_clk] -through [get_ports core_rst_n] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks core_clk] -through [get_ports core_rst_n] -to [get_clocks apb_clk]
}
set core_reset_first [get_pins {u_core_reset.u_sync.first_stage*/D u_core_reset_seen.u_sync.first_stage*/D}]
set apb_reset_first [get_pins u_apb_reset.u_sync.first_stage*/D]

# The reset pins are asynchronous, and each reaches only the first stage of
# its synchronizers. The bound keeps the wire from the pin short.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
set_max_delay -ignore_clock_latency $core_period -from [get_ports apb_rst_n] -to $apb_reset_first
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_first

# apb bridge crossings
set request_first [get_pins u_regs.u_request_sync.first_stage*/D]
set acknowledge_first [get_pins u_bridge.u_acknowledge_sync.first_stage*/D]
set apb_held [get_cells {u_bridge.request_addr* u_bridge.request_write* u_bridge.request_wdata*}]
set core_held [get_cells {u_regs.response_rdata* u_regs.response_error*}]

# The request and the acknowledge of the four-phase handshake each enter a
# two-stage synchronizer. One core period bounds the wire to the first stage.
set_max_delay -ignore_clock_latency $core_period -to $request_first
set_false_path -hold -to $request_first
set_max_delay -ignore_clock_latency $core_period -to $acknowledge_first
set_false_path -hold -to $acknowledge_first

# Address, write data and direction are held in apb_clk registers while the
# request is up, and the core reads them two core_clk edges after the request
# at the earliest. One core period bounds them.
set_max_delay -ignore_clock_latency $core_period -from $apb_held -to [get_clocks core_clk]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# Read data and error are held in core_clk registers while the acknowledge is
# up, and the bridge reads them two apb_clk edges after the acknowledge at the
# earliest. One core period bounds them.
set_max_delay -ignore_clock_latency $core_period -from $core_held -to [get_clocks apb_clk]
set_false_path -hold -from $core_held -to [get_clocks apb_clk]
