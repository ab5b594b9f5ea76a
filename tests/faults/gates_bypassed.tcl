source flow/settings.tcl

read_db $out_dir/$layout.odb
set block [ord::get_db_block]

# Every clock gate of lanes 0 to 3 hands its loads to its own clock input.
# Nested gates end up on the ungated tree whatever the order.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  if {![regexp $lane_pattern [$inst getName] -> lane] || $lane > 3} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
      incr moved
    }
  }
  incr gates
}
if {$gates == 0} {
  error "no clock gates of lanes 0 to 3 in $out_dir/$layout.odb"
}
puts "$gates clock gates bypassed, $moved clock pins moved"
write_db $out_dir/$layout.odb
