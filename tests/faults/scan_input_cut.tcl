source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist
set text [read_netlist $netlist]

# a lane 5 chain cut at one flop
set text [reconnect $text {SDF\w+} {u_lane\[5\]\.\S+} SI 1'b0]
write_netlist $netlist $text
