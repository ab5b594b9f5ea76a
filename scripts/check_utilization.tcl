source flow/settings.tcl
source flow/common.tcl

# Utilization is cell and macro area over the core, with cells counted as
# the floorplan's initialisation counts them: after the scan swap, without
# taps and end caps. It is a measurement, since the outline is frozen. The
# floorplan's database must have the frozen outline.

set database $::env(CHECK_DB)
if {![file readable $database]} {
  puts "FAIL check-utilization: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set other_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {$type eq "CORE_SPACER"} {
    continue
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set other_area [expr {$other_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match $spare_prefix* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area_of $master]}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0 || $cell_area <= 0 || $macro_area <= 0} {
  puts "FAIL check-utilization: $database lacks a core, cells or macros"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $other_area) / $core_area}]
set without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
set figures [format "%.2f%% in %s (cells %.0f um2, macros %.0f um2, core %.3f x %.3f um); %.2f%% with taps; %.2f%% without the spares' %.1f um2" \
  $utilization [file tail $database] $cell_area $macro_area [um [$core dx]] [um [$core dy]] $with_taps $without_spares $spare_area]

if {[info exists ::env(CHECK_REPORT_ONLY)]} {
  puts "note check-utilization: $figures"
  exit 0
}
lassign $die_size die_width die_height
set die [$block getDieArea]
set outline_ok [expr {[$die dx] == [dbu $die_width] && [$die dy] == [dbu $die_height] &&
  [$core dx] == [dbu [expr {$die_width - 2 * $core_margin}]] && [$core dy] == [dbu [expr {$die_height - 2 * $core_margin}]]}]
set verdict [expr {$outline_ok ? "PASS" : "FAIL"}]
puts [format "%s check-utilization: %s; die %.3f x %.3f um, frozen outline %.3f x %.3f um" \
  $verdict $figures [um [$die dx]] [um [$die dy]] $die_width $die_height]
exit [expr {$verdict ne "PASS"}]
