source flow/settings.tcl
source flow/common.tcl

read_db $out_dir/$layout.odb
set block [ord::get_db_block]

# spare cells by cluster, with the centre of each cluster
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  }
}
if {[dict size $members] < 2} {
  error "fewer than two spare clusters in $out_dir/$layout.odb"
}
set centres [dict create]
dict for {cluster insts} $members {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The cluster farthest from its neighbours is taken, so that its registers
# lose their spares as well as the count losing a cluster.
set chosen ""
set chosen_gap -1
dict for {cluster centre} $centres {
  lassign $centre x y
  set gap ""
  dict for {other point} $centres {
    if {$other ne $cluster} {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
  }
  if {$gap > $chosen_gap} {
    set chosen $cluster
    set chosen_gap $gap
  }
}

# the tie net is unlocked first, since its pins cannot be taken off a locked net
set tie_net [$block findNet ${spare_prefix}${chosen}_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
foreach inst [dict get $members $chosen] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
puts [format "cluster %s deleted, %d cells, %.2f um from the nearest other cluster" \
  $chosen [llength [dict get $members $chosen]] [um $chosen_gap]]
write_db $out_dir/$layout.odb
