source flow/settings.tcl

# the specification's limit on SLVT cells
set limit_pct 32.0

set database $::env(CHECK_DB)
if {![file readable $database]} {
  puts "FAIL check-slvt: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# standard cells, tie cells among them; fill, taps, end caps and macros are left out
set cells 0
set slvt 0
set skipped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr skipped $type
    continue
  }
  if {![string match CORE* $type]} {
    puts "FAIL check-slvt: [$inst getName] is of class $type, which the count does not cover"
    exit 1
  }
  incr cells
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL check-slvt: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s check-slvt: %.2f%% SLVT, %d of %d standard cells in %s, limit %.0f%% (left out: %s)" \
  $verdict $share $slvt $cells [file tail $database] $limit_pct $skipped]
exit [expr {$verdict ne "PASS"}]
