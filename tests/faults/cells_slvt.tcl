source flow/settings.tcl

read_db $out_dir/$layout.odb
set block [ord::get_db_block]
set db [ord::get_db]

# every other LVT cell that has an SLVT twin
set candidates 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_L$} [$master getName] _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    continue
  }
  if {[incr candidates] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {$swapped == 0} {
  error "no LVT cell with an SLVT twin in $out_dir/$layout.odb"
}
puts "$swapped cells swapped to SLVT"
write_db $out_dir/$layout.odb
