proc fail {message} {
  puts "fault not planted: $message"
  exit 1
}

proc read_netlist {path} {
  if {![file readable $path]} {
    fail "no netlist $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_netlist {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc literal {name} {
  return [regsub -all {[][\\.*+?(){}|^$]} $name {\\&}]
}

# the pin connection of the first instance that matches both patterns, as
# {name net first last}, where first and last index the net in the text
proc find_pin {text master_pattern name_pattern pin} {
  set expression "\\n\\s*($master_pattern)\\s+(\\\\?$name_pattern)\\s*\\(\[^;\]*\\.$pin\\(\\s*(\[^()\\s\]+)\\s*\\)"
  if {![regexp -indices $expression $text -> master name net]} {
    fail "no instance $name_pattern of $master_pattern with pin $pin"
  }
  lassign $net first last
  return [list [string trimleft [string range $text {*}$name] "\\"] [string range $text $first $last] $first $last]
}

# connects one pin of that instance to another net, which may be a constant
proc reconnect {text master_pattern name_pattern pin net} {
  lassign [find_pin $text $master_pattern $name_pattern $pin] name old first last
  puts "$name: $pin moved from $old to $net"
  return [string replace $text $first $last $net]
}
