source flow/settings.tcl
source flow/common.tcl

read_db $out_dir/$layout.odb
set block [ord::get_db_block]

set spare [$block findInst ${spare_prefix}c00_NAND2x1_0]
if {$spare eq "NULL"} {
  error "no spare ${spare_prefix}c00_NAND2x1_0 in $out_dir/$layout.odb"
}
set spare_box [$spare getBBox]

# the D input of the functional flip-flop nearest the spare
set target ""
set target_distance ""
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    continue
  }
  set data [$inst findITerm D]
  if {![[$inst getMaster] isSequential] || $data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
  if {$target eq "" || $distance < $target_distance} {
    set target $data
    set target_distance $distance
  }
}
if {$target eq ""} {
  error "no functional flip-flop with a connected D input"
}

# a spare's connections are locked, so the lock is lifted for the edit and set again
set net [$target getNet]
set output [$spare findITerm Y]
$spare setDoNotTouch 0
$output connect $net
$spare setDoNotTouch 1
puts "[$spare getName]/Y joined to [$net getName], the D input of [[$target getInst] getName]"
write_db $out_dir/$layout.odb
