source flow/settings.tcl

read_db $out_dir/1_floorplan.odb
set block [ord::get_db_block]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# masters of one function and threshold voltage, by area
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_(ASAP7_\w+)$} [$master getName] -> function drive flavour]} {
      dict lappend families "$function $flavour" [list [area_of $master] $master]
    }
  }
}
dict for {family masters} $families {
  dict set families $family [lmap pair [lsort -real -index 0 $masters] {lindex $pair 1}]
}

# Cells go one size up until the cell area has grown by 5%, as if the
# netlist had outgrown the frozen outline.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set added 0.0
set swapped 0
foreach inst [$block getInsts] {
  if {$added >= 0.05 * $cell_area} {
    break
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.+?)x(p?\d+(?:p\d+)?f?)_(ASAP7_\w+)$} [$master getName] -> function drive flavour]} {
    continue
  }
  set sizes [dict get $families "$function $flavour"]
  foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $master] + 1}] end] {
    if {[area_of $larger] > [area_of $master] && [pin_names $larger] eq [pin_names $master]} {
      $inst swapMaster $larger
      set added [expr {$added + [area_of $larger] - [area_of $master]}]
      incr swapped
      break
    }
  }
}
if {$added < 0.05 * $cell_area} {
  error "only [expr {100.0 * $added / $cell_area}]% of cell area added by $swapped swaps"
}
puts [format "%d cells one size up, %.1f%% more cell area" $swapped [expr {100.0 * $added / $cell_area}]]
write_db $out_dir/1_floorplan.odb
