source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist
set text [read_netlist $netlist]

# a lane 2 flop that takes D in shift
set text [reconnect $text {SDF\w+} {u_lane\[2\]\.\S+} SE 1'b0]
write_netlist $netlist $text
