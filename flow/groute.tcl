source flow/settings.tcl
source flow/common.tcl

open_stage 4_place
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $report_dir

set_routing_layers -signal $signal_layer_low-$signal_layer_high
global_route -allow_congestion -verbose -congestion_report_file $report_dir/groute_overflow.rpt
save_stage 5_groute

# use and overflow of each layer, over the macros and in all
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {[$tech findLayer $name] ne "NULL" && [[$tech findLayer $name] getRoutingLevel] >= [[$tech findLayer $signal_layer_low] getRoutingLevel]} {
    lappend layers [$tech findLayer $name]
  }
}
set macro_boxes [lmap inst [macros_in_row_order] {$inst getBBox}]
proc over_macros {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set pixels ""
set overflow 0
set overflow_macros 0
foreach layer $layers {
  dict set capacity [$layer getName] 0
  dict set usage [$layer getName] 0
}
set die [$block getDieArea]
for {set j [expr {[llength $rows] - 1}]} {$j >= 0} {incr j -1} {
  set line [binary format c 0]
  set y [expr {[lindex $rows $j] + 1}]
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set x [expr {[lindex $columns $i] + 1}]
    set macro [over_macros $x $y]
    set worst 0.0
    foreach layer $layers {
      set shown [expr {[lsearch $escape_layers [$layer getName]] >= 0 || (!$macro && [$layer getName] ni $rail_layers)}]
      set cap [$grid getCapacity $layer $i $j]
      set use [$grid getUsage $layer $i $j]
      if {$macro} {
        dict incr capacity [$layer getName] [expr {int($cap)}]
        dict incr usage [$layer getName] [expr {int($use)}]
      }
      if {$use > $cap} {
        incr overflow
        incr overflow_macros $macro
      }
      if {$shown && $cap > 0 && $use / $cap > $worst} {
        set worst [expr {double($use) / $cap}]
      }
    }

    # the worst layer, from blue through green to red at full use; the rail
    # layers are left out, and over the macros all but the escape layers,
    # which the macros block; macros a shade darker
    set level [expr {min($worst, 1.0)}]
    set red [expr {int(255 * min(1.0, 2.0 * $level))}]
    set green [expr {int(255 * min(1.0, 2.0 * (1.0 - $level)))}]
    set blue [expr {int(160 * max(0.0, 1.0 - 2.0 * $level))}]
    if {$worst > 1.0} {
      lassign {255 0 255} red green blue
    }
    if {$macro} {
      set red [expr {$red * 3 / 4}]
      set green [expr {$green * 3 / 4}]
      set blue [expr {$blue * 3 / 4 + 40}]
    }
    append line [binary format ccc $red $green $blue]
  }
  append pixels $line
}

proc png_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}
set png [open $out_dir/congestion.png wb]
puts -nonewline $png [binary format H* 89504e470d0a1a0a]
png_chunk $png IHDR [binary format IIccccc [llength $columns] [llength $rows] 8 2 0 0 0]
png_chunk $png IDAT [zlib compress $pixels 9]
png_chunk $png IEND ""
close $png

set summary [open $report_dir/groute_summary.txt w]
foreach line [list \
  "gcell edges over capacity: $overflow, of them over the macros: $overflow_macros" \
  "use of the escape layers over the macros:"] {
  puts $line
  puts $summary $line
}
foreach name $escape_layers {
  set line [format "  %-3s %8d of %8d tracks, %5.1f%%" $name [dict get $usage $name] [dict get $capacity $name] \
    [expr {[dict get $capacity $name] > 0 ? 100.0 * [dict get $usage $name] / [dict get $capacity $name] : 0.0}]]
  puts $line
  puts $summary $line
}
close $summary

if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over capacity"
}
