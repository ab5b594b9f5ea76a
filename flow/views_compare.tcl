source flow/settings.tcl
source flow/common.tcl
source flow/views_common.tcl

# A model may be more optimistic than the block by this much, in ps: the
# absolute difference that sign-off accepts between a committed Liberty view
# and the same view rebuilt. Its other allowance, 1%, would be 7 ps on a
# 700 ps arc.
set model_tolerance 0.5

# The guard band below is meant for the capacitance of the pins' wires. A
# larger one would hide a fault of the model, and stops the views.
set pad_limit 10.0

set check_dir $views_dir/check
file mkdir $check_dir
set part $::env(VIEWS_COMPARE)

# port groups: name, clock, direction, ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set port_groups [list \
  llr_in $core_clock input {llr_valid llr_data[*] llr_tag[*] llr_last} \
  llr_ready $core_clock output {llr_ready} \
  ext_out $core_clock output {ext_valid ext_data[*] ext_tag[*] ext_index[*] ext_last} \
  ext_ready $core_clock input {ext_ready} \
  apb_in $test_clock input {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]} \
  apb_out $test_clock output {apb_rdata[*] apb_ready apb_slverr} \
  scan_in $core_clock input $core_scan_in \
  scan_out $core_clock output $core_scan_out \
  scan_in_apb $test_clock input [list "scan_in\[$scan_chain_apb\]"] \
  scan_out_apb $test_clock output [list "scan_out\[$scan_chain_apb\]"]]

# The clocks, the asynchronous resets and the test controls, which the
# functional mode holds at 0, have no checks of their own to compare.
set untimed [concat [list $core_clock $test_clock] $static_inputs]

# Every port is timed against its clock's edge at the clock pin, with no
# external delay and no uncertainty, which stays with the chip's constraints.
proc set_port_delays {} {
  foreach {group clock direction patterns} $::port_groups {
    foreach pattern $patterns {
      if {[llength [get_ports -quiet $pattern]] == 0} {
        error "$pattern of port group $group matches no port"
      }
    }
    set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $patterns]
  }
}

# worst hold and setup slack of a port against its group's clock, or none
proc port_slacks {port clock {scene ""}} {
  sta::redirect_string_begin
  if {$scene eq ""} {
    report_slack -digits 3 $port
  } else {
    report_slack -scene $scene -digits 3 $port
  }
  set text [sta::redirect_string_end]
  set hold {}
  set setup {}
  foreach {-> edge_clock rise_hold rise_setup fall_hold fall_setup} \
    [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$edge_clock ne $clock} {
      continue
    }
    foreach value [list $rise_hold $fall_hold] {
      if {[string is double -strict $value] && abs($value) < 1e9} {
        lappend hold $value
      }
    }
    foreach value [list $rise_setup $fall_setup] {
      if {[string is double -strict $value] && abs($value) < 1e9} {
        lappend setup $value
      }
    }
  }
  return [list [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "none"}] \
    [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "none"}]]
}

# slacks of every grouped port, first with ideal transitions at the ports,
# then driven as the constraints drive them: {condition group port hold setup}
proc measure {scenes} {
  set drive $::views_dir/constraints/port_drive.sdc
  if {![file exists $drive] || [file size $drive] == 0} {
    error "$drive: no driving cell for the ports, so the driven case cannot be timed"
  }
  set rows {}
  foreach condition {ideal driven} {
    if {$condition eq "driven"} {
      read_sdc $drive
    }
    foreach {group clock direction patterns} $::port_groups {
      foreach port [get_ports $patterns] {
        foreach scene $scenes {
          lappend rows [list $condition $group [get_full_name $port] $scene {*}[port_slacks $port $clock $scene]]
        }
      }
    }
  }
  return $rows
}

# the block's own timing at one corner: the netlist of the views with their
# parasitics and constraints, derates included, less the port budgets
if {$part eq "block"} {
  set corner $::env(VIEWS_CORNER)
  foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/$design.spef
  set kept ""
  foreach command [sdc_commands $views_dir/$design.sdc] {
    if {[sdc_command_name $command] ni {set_input_delay set_output_delay set_clock_uncertainty}} {
      append kept $command
    }
  }
  if {![regexp -line {^set_timing_derate } $kept]} {
    error "$views_dir/$design.sdc sets no derates"
  }
  set file [open $check_dir/block.sdc w]
  puts -nonewline $file $kept
  close $file
  read_sdc $check_dir/block.sdc
  set_port_delays
  set file [open $check_dir/block_$corner.txt w]
  foreach row [measure [list ""]] {
    puts $file [lreplace $row 3 3 $corner]
  }
  close $file
  exit 0
}

if {$part ni {pad model}} {
  error "VIEWS_COMPARE is block, pad or model, not $part"
}

# Both models in a wrapper, timed with the same clocks, loads and drive; the
# kit's cells give the driving cell at each corner. The pad part reads the
# models as written, the model part the views.
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
    if {![string match *$macro_master* $lib]} {
      read_liberty -corner $corner $lib
    }
  }
  if {$part eq "pad"} {
    read_liberty -corner $corner $check_dir/${design}_${corner}_unpadded.lib
  } else {
    read_liberty -corner $corner $views_dir/${design}_$corner.lib
  }
}
set pins {}
foreach pin [get_lib_pins ${design}_[lindex $corners 0]/$design/*] {
  if {![$pin is_pwr_gnd]} {
    lappend pins [list [$pin name] [get_property $pin direction]]
  }
}
write_wrapper $check_dir/compare_wrapper.v $pins
read_verilog $check_dir/compare_wrapper.v
link_design ${design}_wrapper
set kept ""
foreach command [sdc_commands $views_dir/$design.sdc] {
  if {[sdc_command_name $command] in {create_clock set_propagated_clock set_load}} {
    append kept $command
  }
}
set file [open $check_dir/wrapper.sdc w]
puts -nonewline $file $kept
close $file
read_sdc $check_dir/wrapper.sdc
set_port_delays

set grouped {}
foreach {group clock direction patterns} $port_groups {
  foreach port [get_ports $patterns] {
    lappend grouped [get_full_name $port]
  }
}
set ungrouped {}
foreach pin $pins {
  set name [lindex $pin 0]
  if {$name ni $grouped && $name ni $untimed} {
    lappend ungrouped $name
  }
}

set model [dict create]
foreach row [measure $corners] {
  dict set model [lrange $row 0 3] [lrange $row 4 5]
}
set block [dict create]
foreach corner $corners {
  set path $check_dir/block_$corner.txt
  if {![file exists $path]} {
    error "$path is missing: the block's part of the comparison has not run"
  }
  set file [open $path]
  foreach row [split [string trim [read $file]] "\n"] {
    dict set block [lrange $row 0 3] [lrange $row 4 5]
  }
  close $file
}

# Inputs show their setup and hold times at the clock pin, outputs their
# latest and earliest arrival after it. In every case the model is
# optimistic where its slack exceeds the block's.
set checks [dict create input {setup hold} output {latest earliest}]
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_property $clock name] [get_property $clock period]
}
proc figure {check period hold setup} {
  switch -- $check {
    setup {return [expr {$period - $setup}]}
    hold {return [expr {-$hold}]}
    latest {return [expr {$period - $setup}]}
    earliest {return $hold}
  }
}

# {corner group check condition port} {block model}, with figures in ps or
# none where a side has no check
set figures [dict create]
foreach {group clock direction patterns} $port_groups {
  set period [dict get $periods $clock]
  foreach check [dict get $checks $direction] {
    set slack_index [expr {$check in {setup latest} ? 1 : 0}]
    foreach corner $corners {
      foreach condition {ideal driven} {
        foreach port [get_ports $patterns] {
          set name [get_full_name $port]
          set key [list $condition $group $name $corner]
          if {![dict exists $block $key] || ![dict exists $model $key]} {
            error "no figures for $name at $corner ($condition)"
          }
          set pair {}
          foreach side [list $block $model] {
            set slacks [dict get $side $key]
            if {[lindex $slacks $slack_index] eq "none"} {
              lappend pair none
            } else {
              lappend pair [figure $check $period {*}$slacks]
            }
          }
          dict set figures [list $corner $group $check $condition $name] $pair
        }
      }
    }
  }
}

# how much more optimistic a model's figure is than the block's
proc optimism {check block_figure model_figure} {
  if {$check eq "earliest"} {
    return [expr {$model_figure - $block_figure}]
  }
  return [expr {$block_figure - $model_figure}]
}

# The model's pins carry the whole capacitance of their wires, so a driver at
# the top level sees more load than in the block's own timing, where the
# wire's resistance shields part of it. An input driven by the constraints'
# driving cell then arrives later in the model, by up to 8 ps on the longest
# wires, and its hold time would be optimistic. Each figure that is more
# optimistic than the block's, with or without the driving cell, is moved by
# that amount, rounded up to 0.1 ps, before the models are handed over.
if {$part eq "pad"} {
  set derated [expr {![info exists ::env(VIEWS_DERATES)] || $::env(VIEWS_DERATES) ne "0"}]
  set pads [dict create]
  set too_large {}
  # A model without the derates gets no guard band either, so that the
  # comparison fails on it.
  if {!$derated} {
    set figures [dict create]
  }
  dict for {key pair} $figures {
    lassign $key corner group check condition name
    lassign $pair block_figure model_figure
    if {$block_figure eq "none" || $model_figure eq "none"} {
      continue
    }
    set pad [expr {ceil([optimism $check $block_figure $model_figure] * 10 - 1e-6) / 10.0}]
    if {$pad > $pad_limit} {
      lappend too_large "$name $check $corner $condition $pad ps"
    }
    set pad_key [list $corner $name $check]
    if {$pad > 0 && (![dict exists $pads $pad_key] || $pad > [dict get $pads $pad_key])} {
      dict set pads $pad_key $pad
    }
  }
  if {[llength $too_large] > 0} {
    error "[llength $too_large] figures of the models would need a guard band over $pad_limit ps: [join [lrange $too_large 0 4] {, }]"
  }
  proc pad_table {corner pin text table} {
    set checks {setup_rising setup hold_rising hold rising_edge latest}
    if {![regexp {timing_type : (\w+);} $text -> type] || ![dict exists $checks $type]} {
      return ""
    }
    set check [dict get $checks $type]
    if {$check eq "latest" && [regexp {sdf_cond :} $text]} {
      set check earliest
    }
    set key [list $corner $pin $check]
    if {![dict exists $::pads $key]} {
      return ""
    }
    set pad [dict get $::pads $key]
    switch -- $check {
      setup - hold {
        return [expr {$table in {rise_constraint fall_constraint} ? [list 1 $pad] : ""}]
      }
      latest {
        return [expr {$table in {cell_rise cell_fall} ? [list 1 $pad] : ""}]
      }
      earliest {
        return [expr {$table in {cell_rise cell_fall} ? [list 1 [expr {-$pad}]] : ""}]
      }
    }
  }
  set report [open $check_dir/pads.txt w]
  foreach corner $corners {
    set source $check_dir/${design}_${corner}_unpadded.lib
    set file [open $source]
    gets $file first_line
    close $file
    if {![regexp {^/\* (.*) \*/$} $first_line -> comment]} {
      error "$source: no first comment line"
    }
    if {$derated} {
      rewrite_model $source $views_dir/${design}_$corner.lib $comment [list pad_table $corner]
    } else {
      file copy -force $source $views_dir/${design}_$corner.lib
    }
    set largest [dict create]
    dict for {key pad} $pads {
      lassign $key pad_corner name check
      if {$pad_corner ne $corner} {
        continue
      }
      puts $report "$corner $name $check $pad"
      if {![dict exists $largest $check] || $pad > [lindex [dict get $largest $check] 0]} {
        dict set largest $check [list $pad $name]
      }
    }
    set summary {}
    foreach check {setup hold latest earliest} {
      if {[dict exists $largest $check]} {
        lassign [dict get $largest $check] pad name
        lappend summary "$check up to $pad ps ($name)"
      }
    }
    puts "pads $corner: [expr {$derated ? ([llength $summary] ? [join $summary ", "] : "none") : "left out with the derates"}]"
  }
  close $report
  exit 0
}

proc table_number {value} {
  set text [format %.1f $value]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

set table {}
set worst [dict create]
set missing [dict create]
set extra [dict create]
set compared [dict create]
foreach corner $corners {
  dict set worst $corner [list -1e9 "" "" ""]
  dict set missing $corner {}
  dict set extra $corner {}
  dict set compared $corner 0
}
foreach {group clock direction patterns} $port_groups {
  foreach check [dict get $checks $direction] {
    foreach corner $corners {
      set cells [list $group $check $corner]
      foreach condition {ideal driven} {
        set block_figures {}
        set model_figures {}
        set largest ""
        set largest_port ""
        foreach port [get_ports $patterns] {
          set name [get_full_name $port]
          lassign [dict get $figures [list $corner $group $check $condition $name]] block_figure model_figure
          if {$block_figure eq "none" && $model_figure eq "none"} {
            continue
          }
          if {$model_figure eq "none"} {
            dict lappend missing $corner "$name $check"
            continue
          }
          if {$block_figure eq "none"} {
            dict lappend extra $corner "$name $check"
            continue
          }
          dict incr compared $corner
          lappend block_figures $block_figure
          lappend model_figures $model_figure
          set difference [optimism $check $block_figure $model_figure]
          if {$largest eq "" || $difference > $largest} {
            set largest $difference
            set largest_port $name
          }
          if {$difference > [lindex [dict get $worst $corner] 0]} {
            dict set worst $corner [list $difference $name $check $condition]
          }
        }
        if {[llength $block_figures] == 0} {
          lappend cells - - - -
          continue
        }
        set pick [expr {$check eq "earliest" ? "min" : "max"}]
        lappend cells [table_number [tcl::mathfunc::$pick {*}$block_figures]] \
          [table_number [tcl::mathfunc::$pick {*}$model_figures]] [table_number $largest] $largest_port
      }
      lappend table $cells
    }
  }
}

set file [open $views_dir/timing.txt.new w]
puts $file "Timing models against the block's own timing, in ps, on the netlist, parasitics and constraints"
puts $file "of the views. Inputs give their setup and hold times at the clock pin, outputs their latest and"
puts $file "earliest arrival after the clock edge. Each figure is the worst port of its group, and 'optimism' is"
puts $file "the most by which the model is more optimistic than the block at one port of the group. Ideal: no"
puts $file "transition at the ports. Driven: the constraints' driving cell at every input, clocks included."
puts $file ""
set header [list ports check corner "ideal block" "ideal model" "ideal optimism" "ideal port" \
  "driven block" "driven model" "driven optimism" "driven port"]
set widths {}
foreach index [lsearch -all $header *] {
  set width 0
  foreach row [concat [list $header] $table] {
    set width [expr {max($width, [string length [lindex $row $index]])}]
  }
  lappend widths $width
}
foreach row [concat [list $header] $table] {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  puts $file [string trimright [join $cells "  "]]
}
close $file

set failed 0
set passed 0
foreach corner $corners {
  lassign [dict get $worst $corner] difference port check condition
  set ok [expr {$difference <= $model_tolerance && [llength [dict get $missing $corner]] == 0
    && [llength [dict get $extra $corner]] == 0 && [llength $ungrouped] == 0 && [dict get $compared $corner] > 0}]
  set missing_sample [lrange [dict get $missing $corner] 0 4]
  puts [format "%s model_timing_%s: %d port checks compared, the model more optimistic than the block by at most %.2f ps (%s %s, %s), tolerance %.1f ps; %d checks missing in the model: %s; %d only in the model; %d ports in no group: %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner [dict get $compared $corner] $difference $port $check $condition \
    $model_tolerance [llength [dict get $missing $corner]] [expr {[llength $missing_sample] ? [join $missing_sample ", "] : "none"}] \
    [llength [dict get $extra $corner]] [llength $ungrouped] [expr {[llength $ungrouped] ? [join [lrange $ungrouped 0 4] ", "] : "none"}]]
  incr [expr {$ok ? "passed" : "failed"}]
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
