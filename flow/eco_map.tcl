source flow/settings.tcl
source flow/common.tcl
source flow/eco_settings.tcl

read_libraries
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : $out_dir}]
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_timing_setup
file mkdir $report_dir

set block [ord::get_db_block]
set eco $::env(ECO)
set report [open $report_dir/eco_map.txt w]

proc kind_of {master_name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master_name -> kind]} {
    error "eco: cell $master_name has no kind"
  }
  return $kind
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  return $net
}

proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# the free spares by cluster: dont_touch, every input on the cluster's tie
# net and the output open
set spares {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(c\\d+)_(.*)$" $name -> cluster rest]} {
    continue
  }
  set tie [$block findNet ${spare_prefix}${cluster}_low]
  if {$tie eq "NULL"} {
    error "eco: spare $name has no tie net"
  }
  if {$rest eq "tie"} {
    dict set clusters $cluster [centre $inst]
    continue
  }
  set free [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
    if {[is_load $iterm] && [$iterm getNet] ne $tie} {
      set free 0
    }
  }
  if {$free} {
    lappend spares [list $name [kind_of [[$inst getMaster] getName]] $cluster]
  }
}
puts $report "free spares at the start: [llength $spares] in [dict size $clusters] clusters"

set taken [dict create]
set touched [dict create]

proc take_spare {gate kind x y {cluster ""}} {
  set best ""
  foreach spare $::spares {
    lassign $spare name spare_kind spare_cluster
    if {$spare_kind ne $kind || [dict exists $::taken $name]} {
      continue
    }
    if {$cluster ne "" && $spare_cluster ne $cluster} {
      continue
    }
    lassign [centre [$::block findInst $name]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare for $gate[expr {$cluster eq "" ? "" : " in cluster $cluster"}]"
  }
  dict set ::taken $best $gate
  set inst [$::block findInst $best]
  $inst setDoNotTouch 0
  return $inst
}

# new nets by gate, and the nets that the gates read
set gates [dict create]
set moves {}
set stream [open $::env(ECO_GATES)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [lrange $line 0 end]
  switch -- [lindex $words 0] {
    gate {
      set inputs [dict create]
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] pin source
        dict set inputs $pin $source
      }
      dict set gates [lindex $words 1] [list [lindex $words 2] $inputs]
    }
    move {
      lappend moves [lrange $words 1 2]
    }
    default {
      error "eco: unread line in $::env(ECO_GATES): $line"
    }
  }
}
close $stream

# A kind that no spare serves is taken as the kind of its complement with
# an inverter behind it.
set served [lsort -unique [lmap spare $spares {lindex $spare 1}]]
dict for {name gate} $gates {
  lassign $gate kind inputs
  if {$kind in $served} {
    continue
  }
  if {![dict exists $eco_rewrites $kind]} {
    error "eco: gate $name is a $kind, which no spare serves and no rewrite covers"
  }
  dict set gates ${name}_inverse [list [dict get $eco_rewrites $kind] $inputs]
  dict set gates $name [list INV [dict create A ${name}_inverse]]
  puts $report "rewritten $name ($kind) as ${name}_inverse ([dict get $eco_rewrites $kind]) and an inverter"
}

# gates in an order in which each one's gate inputs come first
set ordered {}
set pending [dict keys $gates]
while {[llength $pending] > 0} {
  set progress 0
  foreach name $pending {
    set ready 1
    dict for {pin source} [lindex [dict get $gates $name] 1] {
      if {[dict exists $gates $source] && $source ni $ordered} {
        set ready 0
      }
    }
    if {$ready} {
      lappend ordered $name
      set pending [lsearch -all -inline -not -exact $pending $name]
      set progress 1
    }
  }
  if {!$progress} {
    error "eco: the gates $pending form a loop"
  }
}

# The anchor of a gate is the mean of the cells that it joins: drivers of
# its inputs, spares already mapped for the gates it reads, and the cells
# whose pins move onto its output.
set mapped [dict create]
proc anchor {name} {
  set points {}
  dict for {pin source} [lindex [dict get $::gates $name] 1] {
    if {[dict exists $::mapped $source]} {
      lappend points [centre [dict get $::mapped $source]]
    } elseif {$source ni {0 1}} {
      set driver [net_driver [find_net $source]]
      if {$driver ne ""} {
        lappend points [centre [$driver getInst]]
      }
    }
  }
  foreach move $::moves {
    lassign $move target source
    if {$source eq $name} {
      lappend points [centre [$::block findInst [file dirname $target]]]
    }
  }
  if {[llength $points] == 0} {
    error "eco: gate $name joins no placed cell"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach name [dict keys $clusters] {
  [find_net ${spare_prefix}${name}_low] setDoNotTouch 0
}

foreach name $ordered {
  lassign [dict get $gates $name] kind inputs
  lassign [anchor $name] x y
  set inst [take_spare $name $kind $x $y]
  dict set mapped $name $inst
  regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster
  set tie [find_net ${spare_prefix}${cluster}_low]
  dict set touched [$tie getName] 1

  set output [odb::dbNet_create $block ${eco}_$name]
  dict set touched [$output getName] 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
      continue
    }
    if {![is_load $iterm]} {
      continue
    }
    if {![dict exists $inputs $pin]} {
      error "eco: gate $name gives no net for pin $pin of its $kind"
    }
    set source [dict get $inputs $pin]
    $iterm disconnect
    if {$source eq "0"} {
      set net $tie
    } elseif {$source eq "1"} {
      # a spare inverter of the same cluster, its input left on the tie
      set one [take_spare ${name}_one INV $x $y $cluster]
      set net [odb::dbNet_create $block ${eco}_${name}_one]
      foreach term [$one getITerms] {
        if {[$term isOutputSignal]} {
          $term connect $net
        }
      }
      dict set touched [$net getName] 1
      puts $report "constant 1 for $name/$pin from [$one getName]"
    } elseif {[dict exists $mapped $source]} {
      set net [find_net ${eco}_$source]
    } else {
      set net [find_net $source]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  lassign [centre $inst] spare_x spare_y
  puts $report [format "gate %-20s %-6s on %-26s cluster %s, %.1f um from its anchor" $name $kind [$inst getName] $cluster \
    [um [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]]
}

# the pins onto the gates' outputs
set emptied {}
foreach move $moves {
  lassign $move target source
  set inst [$block findInst [file dirname $target]]
  if {$inst eq "NULL"} {
    error "eco: no instance [file dirname $target]"
  }
  set iterm [$inst findITerm [file tail $target]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net ${eco}_$source]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend emptied $old
  }
  puts $report "moved $target from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to ${eco}_$source"
}

proc nearest_tie {inst} {
  lassign [centre $inst] x y
  set best ""
  dict for {cluster point} $::clusters {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  return [find_net ${::spare_prefix}${best}_low]
}

# A gate left driving nothing keeps its place with its inputs on the
# nearest tie net and its output open.
set retired {}
set removed_nets {}
while {[llength $emptied] > 0} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [is_load $iterm]
  }
  if {$loads > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    error "eco: register or macro [$inst getName] would be left without function"
  }
  set tie [nearest_tie $inst]
  foreach iterm [$inst getITerms] {
    if {[is_load $iterm] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      $iterm disconnect
      $iterm connect $tie
      dict set touched [$input getName] 1
      lappend emptied $input
    }
  }
  dict set touched [$tie getName] 1
  $driver disconnect
  dict unset touched [$net getName]
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
  lappend retired [list [$inst getName] [[$inst getMaster] getName] [$tie getName]]
  puts $report "left without function: [$inst getName] [[$inst getMaster] getName], inputs on [$tie getName], output open"
}

foreach name [dict keys $clusters] {
  [find_net ${spare_prefix}${name}_low] setDoNotTouch 1
}

# the wires of the touched nets go; stage 9_eco routes them alone
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "spares taken: [dict size $taken]"
puts $report "gates left without function: [llength $retired]"
puts $report "nets removed: [llength $removed_nets] ([join $removed_nets { }])"
puts $report "nets to reroute: [llength $rerouted] ([join $rerouted { }])"
close $report

set file [open $out_dir/8_map.nets w]
puts $file [join $rerouted "\n"]
close $file
set file [open $out_dir/spares_taken.txt w]
puts $file "# spare gate, taken by the ECO $eco"
dict for {spare gate} $taken {
  puts $file "$spare $gate"
}
close $file
set file [open $out_dir/8_map.retired w]
foreach item $retired {
  puts $file $item
}
close $file

# dont_touch does not survive the DEF, which the routing stage reads
set file [open $out_dir/8_map.dont_touch w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file [list net [$net getName]]
  }
}
close $file
save_stage 8_map
