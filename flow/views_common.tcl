set views_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]

# commands of a constraint file, whole with their continuation lines
proc sdc_commands {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set commands {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command] || [regexp {\\$} $line]} {
      continue
    }
    lappend commands $command
    set command ""
  }
  return $commands
}

proc sdc_command_name {command} {
  regexp {^\s*(\S+)} $command -> name
  return [expr {[info exists name] ? $name : ""}]
}

# The constraints are copied without set_driving_cell, because the timing
# model would count the driving cell's delay into every arc of the block.
# The drive is kept apart for the comparison of the models with the block.
proc copy_constraints_for_views {} {
  set folder $::views_dir/constraints
  file mkdir $folder
  set drive ""
  foreach path [lsort [glob constraints/*.sdc]] {
    set kept ""
    foreach command [sdc_commands $path] {
      if {[sdc_command_name $command] eq "set_driving_cell"} {
        if {[file tail $path] eq "$::design.sdc"} {
          append drive $command
        }
      } else {
        append kept $command
      }
    }
    if {[regexp {set_driving_cell} $kept]} {
      error "$path: a set_driving_cell inside another command is left in the copy"
    }
    set file [open $folder/[file tail $path] w]
    puts -nonewline $file [string trimright $kept "\n"]
    puts $file ""
    close $file
  }
  set file [open $folder/port_drive.sdc w]
  puts -nonewline $file $drive
  close $file
}

# first line of every view file
set views_comment "written by make views"

# a top module that holds the block as one cell; pins is a list of
# {NAME DIRECTION} with bits as NAME\[N\]
proc write_wrapper {path pins} {
  set directions [dict create]
  set bits [dict create]
  foreach pin $pins {
    lassign $pin name direction
    set base $name
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    }
    dict set directions $base [string tolower $direction]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set file [open $path w]
  puts $file "module ${::design}_wrapper (\n[join $declarations ",\n"]\n);"
  puts $file "  $::design u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
}

proc liberty_number {value} {
  set text [format %.2f $value]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Copies a timing model and changes its tables on the way. For each table of
# a timing group, change is called with the pin, the group's text and the
# table's name, and gives {SCALE OFFSET}, or nothing to keep the table.
proc rewrite_model {source target comment change} {
  set file [open $source]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  while {[llength $lines] > 0 && ![string match "library (*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  if {[llength $lines] == 0} {
    error "$source holds no library"
  }
  set out [open $target w]
  puts $out "/* $comment */"
  set pin ""
  set group {}
  set group_end ""
  foreach line $lines {
    if {$group_end ne ""} {
      lappend group $line
      if {$line eq $group_end} {
        puts $out [join [rewrite_group $pin $group $change] "\n"]
        set group_end ""
      }
      continue
    }
    regexp {^\s*pin\("(.+)"\) \{$} $line -> pin
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
      set group_end "$indent\}"
      continue
    }
    puts $out $line
  }
  close $out
}

proc rewrite_group {pin lines change} {
  set text [join $lines "\n"]
  set adjust ""
  set changed {}
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^\s*(\w+)\(\w*\) \{$} $line -> table]} {
      set adjust [{*}$change $pin $text $table]
    } elseif {[regexp {^\s*\}$} $line]} {
      set adjust ""
    } elseif {$adjust ne "" && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
      lassign $adjust scale offset
      set numbers [lmap value [split $numbers ,] {liberty_number [expr {$value * $scale + $offset}]}]
      set line "$head[join $numbers ,]$tail"
    }
    lappend changed $line
  }
  return [concat [lrange $lines 0 0] $changed [lrange $lines end end]]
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
