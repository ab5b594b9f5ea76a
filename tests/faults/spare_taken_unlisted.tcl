source flow/settings.tcl
source flow/common.tcl

read_db $out_dir/$layout.odb
set block [ord::get_db_block]

# the first NAND2 spare that is still free, whatever an ECO took before
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}c\\d+_NAND2x1_\\d+\$" [$inst getName]]} {
    lappend candidates [$inst getName]
  }
}
set spare ""
foreach name [lsort $candidates] {
  set inst [$block findInst $name]
  regexp "^${spare_prefix}(c\\d+)_" $name -> cluster
  set tie_name ${spare_prefix}${cluster}_low
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_name)} {
      set free 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$free} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no free NAND2 spare in $out_dir/$layout.odb"
}
set spare_box [$spare getBBox]

# the functional flip-flop nearest the spare, with its D and output connected
set target ""
set target_distance ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string first $spare_prefix [$inst getName]] == 0 || ![$master isSequential] || [$master isBlock]} {
    continue
  }
  set data [$inst findITerm D]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$data eq "NULL" || [$data getNet] eq "NULL" || $output eq ""} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
  if {$target eq "" || $distance < $target_distance} {
    set target $data
    set target_output $output
    set target_distance $distance
  }
}
if {$target eq ""} {
  error "no functional flip-flop with a connected D input and output"
}

# The spare is wired as an ECO would take it, here as an inverter from the
# flop's output to its D, and its dont_touch is lifted. The flop's own output
# is used, since a net behind an SRAM has no state for the leakage report and
# would fail that rule as well. The tie net is unlocked for the edit.
set tie_net [$block findNet ${spare_prefix}${cluster}_low]
set output_net [$target_output getNet]
set gate_net [odb::dbNet_create $block unlisted_gate]
$tie_net setDoNotTouch 0
$spare setDoNotTouch 0
foreach pin {A B} {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $output_net
}
[$spare findITerm Y] connect $gate_net
$target disconnect
$target connect $gate_net
$tie_net setDoNotTouch 1
puts "[$spare getName] taken for [[$target getInst] getName]/D and left off the list"
write_db $out_dir/$layout.odb
