source flow/settings.tcl
source flow/common.tcl
source flow/eco_settings.tcl

# The router moves wires of nets that it was not asked to route, fixed ones
# too. So the changed nets are routed in a scratch session read from the DEF,
# in which every other net is a special net with its wiring as special
# shapes, and their wiring is then spliced into the patched DEF.
read_physical_libraries
read_def $out_dir/8_map.def
file mkdir $report_dir
set block [ord::get_db_block]

set file [open $out_dir/8_map.nets]
set changed [split [string trim [read $file]] "\n"]
close $file

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special: $held"

set_routing_layers -signal $eco_layer_low-$eco_layer_high
global_route -congestion_report_file $report_dir/eco_reroute_congestion.rpt
set report $report_dir/eco_reroute_drc.rpt
file delete $report
detailed_route -output_drc $report -bottom_routing_layer $eco_layer_low -top_routing_layer $eco_layer_high -verbose 1
set stream [open $report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed route leaves $violations violations: $report"
}

# every changed net is routed, and nothing else gained wires
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getName] ni $changed} {
    error "eco: net [$net getName] was routed but is not a changed net"
  }
  lappend routed [$net getName]
}
foreach name $changed {
  if {$name ni $routed && [llength [[$block findNet $name] getITerms]] > 1} {
    error "eco: changed net $name has no wiring after the router"
  }
}
write_def $out_dir/9_route.def
write_db $out_dir/9_route.odb
