# ASAP7's scan flop has pins of its own, so each plain flop is rebuilt in
# place under its own name rather than given a new master
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# clock gates that synthesis inferred come with their test enable tied low,
# so scan insertion moves each onto the scan enable, or shift loses the clock
set retied 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCoreAutoPlaceable] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    lappend old_nets $net
    $test_pin disconnect
  }
  $test_pin connect $scan_enable
  incr retied
}

# tie cells left driving nothing go too
foreach net [lsort -unique $old_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $retied clock gates moved onto $scan_enable_port"
