set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]

# The constraints are copied without set_driving_cell, because the timing
# model would count the driving cell's delay into every arc of the block.
proc copy_constraints_for_views {} {
  set folder $::views_dir/constraints
  file mkdir $folder
  foreach path [glob constraints/*.sdc] {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set kept ""
    set command ""
    foreach line $lines {
      append command $line "\n"
      if {![info complete $command] || [regexp {\\$} $line]} {
        continue
      }
      if {![regexp {^\s*set_driving_cell\M} $command]} {
        append kept $command
      }
      set command ""
    }
    if {[regexp {set_driving_cell} $kept]} {
      error "$path: a set_driving_cell inside another command is left in the copy"
    }
    set file [open $folder/[file tail $path] w]
    puts -nonewline $file [string trimright $kept "\n"]
    puts $file ""
    close $file
  }
}

proc views_sdc {mode} {
  return $::views_dir/constraints/$::design\_$mode.sdc
}

# The top level's M7 tracks, as x in database units: every top_track_period-th
# track of the layer's pitch, counted from the first track of the grid. The
# block's own track grid must hold exactly the others.
proc top_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::top_layer]
  set pitch [$layer getPitch]
  set own [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
  set die [$block getDieArea]
  set origin [expr {[lindex $own 0] % $pitch}]
  set tracks {}
  set others {}
  for {set index 0} {$origin + $index * $pitch + [$layer getWidth] / 2 <= [$die xMax]} {incr index} {
    set x [expr {$origin + $index * $pitch}]
    if {$index % $::top_track_period == $::top_track_index} {
      lappend tracks $x
    } else {
      lappend others $x
    }
  }
  if {$others ne $own} {
    error "the block's [$layer getName] tracks are not the ones that the top level leaves to it"
  }
  return $tracks
}

# rectangles that cover the area less the holes, from a sweep across x;
# neighbouring columns with the same free spans are joined
proc rectangles_outside {area holes} {
  lassign $area left bottom right top
  set clipped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set clipped [lsort -integer -index 0 $clipped]
  set edges [list $left $right]
  foreach hole $clipped {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]

  set rectangles {}
  set active {}
  set next 0
  set column_start ""
  set column_spans ""
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x0 [lindex $edges $i]
    set x1 [lindex $edges [expr {$i + 1}]]
    while {$next < [llength $clipped] && [lindex $clipped $next 0] <= $x0} {
      lappend active [lindex $clipped $next]
      incr next
    }
    set active [lmap hole $active {
      if {[lindex $hole 2] <= $x0} {
        continue
      }
      set hole
    }]
    set free {}
    set y $bottom
    foreach hole [lsort -integer -index 1 $active] {
      if {[lindex $hole 1] > $y} {
        lappend free [list $y [lindex $hole 1]]
      }
      set y [expr {max($y, [lindex $hole 3])}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    if {$free ne $column_spans || $column_start eq ""} {
      foreach span $column_spans {
        lappend rectangles [list $column_start [lindex $span 0] $x0 [lindex $span 1]]
      }
      set column_start $x0
      set column_spans $free
    }
  }
  foreach span $column_spans {
    lappend rectangles [list $column_start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rectangles
}

proc lef_number {value} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [regsub {\.?0+$} [format %.4f [expr {double($value) / $units}]] ""]
}

proc lef_rect {rectangle} {
  return [join [lmap value $rectangle {lef_number $value}] " "]
}
