source flow/settings.tcl
source flow/common.tcl
source flow/eco_settings.tcl

# the patched DEF with the changed nets' new wiring
exec python3 scripts/def_splice.py $out_dir/8_map.def $out_dir/9_route.def $out_dir/8_map.nets $out_dir/9_spliced.def

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_physical_libraries
read_def $out_dir/9_spliced.def
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $report_dir
set block [ord::get_db_block]

set file [open $out_dir/8_map.dont_touch]
while {[gets $file line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco: no $kind $name for dont_touch"
  }
  $object setDoNotTouch 1
}
close $file

set file [open $out_dir/8_map.nets]
set changed [split [string trim [read $file]] "\n"]
close $file

# layers of the new wiring, for the frozen check
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set layers {}
set report [open $report_dir/eco_nets.txt w]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: changed net $name has no wiring"
  }
  set used {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend used [[$box getTechLayer] getName]
      }
    } else {
      lappend used [[$shape getTechLayer] getName]
    }
  }
  set used [lsort -unique $used]
  lappend layers {*}$used
  puts $report [format "%-40s %3d pins  %s" $name [llength [$net getITerms]] [join $used " "]]
}
set layers [lsort -unique $layers]
puts $report "nets rerouted: [llength $changed]"
puts $report "layers: [join $layers { }]"
close $report
puts "nets rerouted: [llength $changed], on [join $layers { }]"

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules: $report_dir/eco_antennas.rpt"
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/9_eco.spef
}

# The patch is timed through each of its pins. A slack under the margin
# stops the stage.
set report [open $report_dir/eco_timing.txt w]
set worst_setup 1e9
set worst_hold 1e9
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach {kind corner} {max slow min fast min slow} {
      set path [find_timing_paths -through $pin -path_delay $kind -corner $corner]
      if {$path eq ""} {
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      puts $report [format "%-4s %-5s %8.1f ps through %s" $kind $corner $slack [get_full_name $pin]]
      if {$kind eq "max"} {
        set worst_setup [expr {min($worst_setup, $slack)}]
      } else {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
  }
}
puts $report "worst setup through the patch: $worst_setup ps"
puts $report "worst hold through the patch: $worst_hold ps"
close $report
puts "worst setup through the patch: $worst_setup ps, worst hold: $worst_hold ps"
if {$worst_setup < $eco_slack_margin || $worst_hold < $eco_slack_margin} {
  error "the patch misses timing: $report_dir/eco_timing.txt"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_supplies
save_stage 9_eco
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $out_dir/9_eco.v
