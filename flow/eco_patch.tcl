source flow/settings.tcl
source flow/common.tcl

read_libraries
# the released layout, from the main flow's folder
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : $out_dir}]
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_timing_setup
file mkdir $report_dir
source $out_dir/8_patch.data.tcl

set block [ord::get_db_block]
set report [open $report_dir/eco_patch.txt w]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

proc is_load {iterm} {
  return [expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr loads
    }
  }
  return $loads
}

# the start's cells and how each was placed
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# new nets and cells
set touched [dict create]
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is already in the start database"
  }
  odb::dbNet_create $block $name
  dict set touched $name 1
}
set new_cells {}
foreach cell $eco_new_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net_name 1
  }
}

# the changed pins onto their new cones
set emptied {}
foreach change $eco_reconnects {
  lassign $change inst_name pin net_name
  if {$inst_name eq "port"} {
    error "eco: output port $pin changed, which this stage does not patch"
  }
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend emptied $old
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  dict set touched $net_name 1
  puts $report "reconnected $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# sweep the gates that drive nothing
set removed {}
while {[llength $emptied] > 0} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[load_count $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} [$master getName]] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [is_load $iterm]} {
      lappend inputs $input_net
    }
  }
  set name [$inst getName]
  lappend removed [list $name [$master getName]]
  puts $report "removed $name [$master getName]"
  dict unset start_status $name
  odb::dbInst_destroy $inst
  foreach output [list $net] {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input_net $inputs {
    dict set touched [$input_net getName] 1
    lappend emptied $input_net
  }
}

# each new cell starts at the centre of the start cells that it joins
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $start_status [$other_inst getName]]} {
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: new cell [$inst getName] joins no start cell"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Fill gives way only around the new cells, and every start cell is locked
# while they are legalized, so that none of them moves.
set window [dbu 4.0]
set boxes [lmap inst $new_cells {$inst getBBox}]
set fill_removed 0
foreach other [$block getInsts] {
  if {[[$other getMaster] getName] ni $fill_masters} {
    continue
  }
  set fill [$other getBBox]
  foreach box $boxes {
    if {[$fill xMax] > [$box xMin] - $window && [$fill xMin] < [$box xMax] + $window &&
        [$fill yMax] > [$box yMin] - $window && [$fill yMin] < [$box yMax] + $window} {
      dict unset start_status [$other getName]
      odb::dbInst_destroy $other
      incr fill_removed
      break
    }
  }
}
puts $report "fill cells removed around the new cells: $fill_removed"
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
filler_placement $fill_masters
check_placement -verbose -report_file_name $report_dir/eco_legality.rpt

foreach inst $new_cells {
  set box [$inst getBBox]
  puts $report "placed [$inst getName] [[$inst getMaster] getName] at ([um [$box xMin]], [um [$box yMin]])"
}

# wires of the touched nets go; the router lays them anew
set rerouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts $report "cells added: [llength $new_cells]"
puts $report "cells removed: [llength $removed]"
puts $report "nets to reroute: [llength $rerouted] ([join [lsort $rerouted] { }])"
close $report

set file [open $out_dir/8_patch.nets w]
puts $file [join [lsort $rerouted] "\n"]
close $file
set file [open $out_dir/8_patch.cells w]
puts $file [join [lmap inst $new_cells {$inst getName}] "\n"]
close $file
save_stage 8_patch
