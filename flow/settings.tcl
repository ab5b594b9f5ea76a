# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach {flavour vt} {L LVT SL SLVT} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach group {AO OA SIMPLE INVBUF} {
    lappend slow_libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_master fakeram7_256x256
set macro_lef $platform_dir/lef/$macro_master.lef
lappend slow_libs $platform_dir/lib/NLDM/$macro_master.lib
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# design
set design sed
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/sed.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/sed_flow.sdc"}]
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set report_dir $out_dir/reports
# the routed layout that the checks, views and sign-off read
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "final"}]
set core_clock core_clk
set test_clock apb_clk
set power_net VDD
set ground_net VSS

# timing and repair
set slvt_pattern {*_ASAP7_75t_SL}
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
# test controls and resets hold still in functional use
set static_inputs {test_mode scan_en core_rst_n apb_rst_n}

# floorplan
# The outline was frozen with the RTL. It was sized from the macro row and
# from 52% utilization of the netlist then, and a later netlist only has to
# fit in it at the placer's density.
set die_size {353.646 198.180}
set core_margin 2.16
set channel_width 10.0
set macro_halo 2.16
set stager_pattern *u_stager*
set lane_pattern {u_lane\D*(\d+)}
set macro_facing {east west east west east west east west east}
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable_port scan_en
# taps stand 2 x 25 um apart in a row and alternate between rows
set tap_distance 25
set row_min_width 14

# routing layers; the top level takes M7 tracks 0, 3, 6 and so on
set signal_layer_low M2
set signal_layer_high M7
set top_layer M7
set top_track_period 3
set top_track_index 0

# power grid
set rail_width 0.018
# 2.688 um is 14 steps of 0.192, so every strap stays on a block M7 track
set band_m5_width 0.12
set band_m5_pitch 2.688
set band_m6_width 0.288
set band_m6_pitch 5.4
set macro_m5_width 0.12
set macro_m5_pitch 2.688
set macro_m5_count 2
set upper_width 1.6
set upper_pitch 10.8
set stack_cut_pitch 0.078
# An M6 pad may be at most 0.64 um tall, so a stack under an M8 strap takes
# 8 rows of cuts (a 0.60 um pad) rather than the 20 that the strap has room
# for. With the same rows on every layer, the M7 pad encloses the end V7 cuts.
set stack_rows 8
set m8_cut_pitch 0.114

# drop analysis; the platform gives M8 and M9 no resistance
set macro_power_w 0.006
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# pins
set pin_layer_sides M4
set pin_layer_north M5
set pin_spacing_tracks 2
set west_ports {llr_* scan_en test_mode scan_in*}
set east_ports {ext_* scan_out*}
set north_ports {apb_* core_clk core_rst_n}
set north_port_span {0.25 0.75}
# release 1.4's pins, kept for the top level; empty lets the pin placer place them
set pin_positions flow/pins_release_1_4.txt

# placement and scan chains
set place_density 0.62
set place_seed 1
set channel_mouth_depth 0
set scan_chains_core 15
set scan_chain_apb 15
set scan_balance_pct 10
set asynchronous_ports {core_rst_n apb_rst_n}

# spare cells; kinds, cluster count and reach are derived in the plan
set spare_prefix spare_
set spare_kinds {
  DFFHQNx1_ASAP7_75t_L 2
  ICGx1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 2
  AND3x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_L 3
  BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_sinks_per_cluster 256
set spare_reach 30
# the reach at global placement leaves room for later moves of the
# registers and of the cluster's own cells
set spare_reach_placed 22

# global route
set escape_layers {M5 M6 M7}
set rail_layers {M1 M2}

# clock tree; the fast corner takes the same SRAM view as the slow one
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set clock_wire_layer M5
# Small buffers draw less internal power, and the tree sizes each one by its
# load (run r14).
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx8_ASAP7_75t_L
# empty: the tree builder's own choice
set clock_leaf_buffer ""
set clock_cluster_size ""
set clock_cluster_diameter ""
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# A flop that feeds another directly keeps about 23 ps of hold at FF on a
# rising output and about 12 ps on a falling one, after the early derate and
# the hold uncertainty. The tree's own skew is held to the first, and hold
# repair buffers the falling cases that the skew exceeds (design review, row
# G2). It also keeps the port registers well inside 30 ps of the mean.
set clock_max_skew 20
set sram_clock_pin clk
# The SRAM clock must lead its flops by 45 ps at FF. The tap is chosen for
# 10 ps more, which the routed wires and later repairs may take.
set sram_clock_lead_min 45
set sram_clock_lead_aim 55
set sram_tap_tries 12
set port_buffer BUFx4_ASAP7_75t_L

# timing repair; hold margins on estimated wires and on extracted ones
set setup_margin 50
set hold_margin 10
set routed_hold_margin 8
# the ECO stops where a path through its patch has less slack than this, in ps
set eco_slack_margin 0
set slvt_limit_pct 32

# finish
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# a variant of the flow in a build folder of its own
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
