source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist
set text [read_netlist $netlist]

# A bank of flops that toggle on every core clock edge once the reset pin
# rises, on no clock gate, as logic left running in idle would.
set flops 2048
set bank "\n wire \[[expr {$flops - 1}]:0\] idle_toggle_qn;\n wire \[[expr {$flops - 1}]:0\] idle_toggle_d;\n"
for {set bit 0} {$bit < $flops} {incr bit} {
  append bank " DFFHQNx1_ASAP7_75t_L idle_toggle_$bit (.CLK(core_clk),\n    .D(idle_toggle_d\[$bit\]),\n    .QN(idle_toggle_qn\[$bit\]));\n"
  append bank " AND2x2_ASAP7_75t_L idle_toggle_reset_$bit (.A(idle_toggle_qn\[$bit\]),\n    .B(core_rst_n),\n    .Y(idle_toggle_d\[$bit\]));\n"
}

set end [string last "endmodule" $text]
if {$end < 0 || ![regexp {\n\s*input\s+core_rst_n\s*;} $text] || ![regexp {\n\s*input\s+core_clk\s*;} $text]} {
  fail "$netlist has no module with the ports core_clk and core_rst_n"
}
set text "[string range $text 0 [expr {$end - 1}]]$bank[string range $text $end end]"
puts "$flops toggling flops added"
write_netlist $netlist $text
