lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT first so that it sets the units
foreach flavour {LVT SLVT} {
    foreach group {SEQ SIMPLE INVBUF AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib

# The kit's own bar on fractional drive strengths stays. Scan flip-flops come in
# later by a swap, and flip-flops with a Q output or an asynchronous control
# have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count [expr {min($threads, 8)}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# A late derate of 5% beyond the constraints' own leaves room for what
# placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

read_rtl -top sed {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/sed.v.new
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# summary
set flops [get_cells -filter "ref_name =~ DFF*" *]
set gated 0
foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr gated
    }
}
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
}
set estimate [open $out_dir/estimate.txt]
regexp {slack (-?[0-9.]+)} [read $estimate] -> estimated_slack
close $estimate

set summary [open $out_dir/summary.txt w]
puts $summary "cells [llength [get_cells *]]"
puts $summary "flops [llength $flops]"
puts $summary "gated_flops $gated"
puts $summary "buffers [llength [get_cells -filter "is_buffer == 1" *]]"
puts $summary "inverters [llength [get_cells -filter "is_inverter == 1" *]]"
puts $summary "slvt_cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "estimated_slack_ps $estimated_slack"
puts $summary "ideal_slack_ps [format %.1f [worst_slack]]"
close $summary
