# =============================================================================
# views_sdc.tcl : one mode's constraints written as plain SDC
# =============================================================================

proc fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

set mode    $::env(VIEWS_MODE)
set corner  $::env(VIEWS_CORNER)
set source  $::env(VIEWS_SOURCE)
set written $::env(VIEWS_WRITTEN)

# =============================================================================
# Reference pins
# =============================================================================
# The corner's session of the project's constraints leaves the clock
# arrival of every register and the reference that the sign-off helper
# chose in it. That choice is taken as it stands: a ranking of the
# arrivals here picked another register on rel17 (func SS, core_clk), and
# the written budgets of 20 readout ports then read 2.24 ps apart from the
# project's. Without a recorded choice, the register nearest the mean is
# taken.
set means [dict create]
set arrivals [dict create]
set chosen [dict create]
set corners 0
foreach file $::env(VIEWS_ARRIVALS) {
  incr corners
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
      "" {}
      chosen {
        dict lappend chosen [lindex $line 1] [lindex $line 2]
      }
      mean {
        dict lappend means [lindex $line 1] [lindex $line 2]
      }
      arrival {
        dict lappend arrivals [lrange $line 1 2] [lindex $line 3]
      }
      default {
        fail "$mode: unparsed line in $file: $line"
      }
    }
  }
  close $handle
}

set ranks [dict create]
dict for {key times} $arrivals {
  lassign $key clock pin
  if {![dict exists $means $clock] || [llength [dict get $means $clock]] != $corners} {
    fail "$mode: no mean arrival of $clock at every corner"
  }
  if {[llength $times] != $corners} {
    continue
  }
  set off 0
  foreach time $times mean [dict get $means $clock] {
    set off [expr {max($off, abs($time - $mean))}]
  }
  dict lappend ranks $clock [list $off $pin]
}

set references [dict create]
dict for {clock ranked} $ranks {
  if {[llength $ranked] == 0} {
    fail "$mode: no register of $clock timed at every corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
  if {$corners == 1 && [dict exists $chosen $clock]} {
    set pin [lindex [dict get $chosen $clock] 0]
    set off {}
    foreach item $ranked {
      if {[lindex $item 1] eq $pin} {
        set off [lindex $item 0]
      }
    }
    if {$off eq ""} {
      fail "$mode: the chosen reference $pin of $clock has no arrival"
    }
  }
  dict set references $clock $pin
  puts [format "VIEWS: %s %s reference %s %s, %.2f ps from the mean" $mode $corner $clock $pin [expr {$off * 1e12}]]
}
if {[dict size $references] == 0} {
  fail "$mode: no reference pin"
}

# =============================================================================
# Source text rewritten
# =============================================================================
set handle [open $source r]
set text [read $handle]
close $handle

set condition {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]+)\n\}}
if {[regsub $condition $text {\1} text] != 1} {
  fail "$mode: no propagated clock condition in $source"
}

# port patterns of a list of words: get_ports, concat and variables
proc patterns {words} {
  global ports
  set found {}
  foreach word $words {
    if {[regexp {^\$(\w+)$} $word -> name]} {
      if {![dict exists $ports $name]} {
        fail "no port list $name"
      }
      lappend found {*}[dict get $ports $name]
    } else {
      lappend found $word
    }
  }
  return $found
}

proc port_list {patterns} {
  if {[llength $patterns] == 1} {
    return "\[get_ports [lindex $patterns 0]\]"
  }
  return "\[get_ports {[join $patterns { }]}\]"
}

set ports [dict create]
set outside [dict create]
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^set (\w+) +\[get_ports \{?([^\]\}]+)\}?\]$} $line -> name list]} {
    dict set ports $name $list
    continue
  }
  if {[regexp {^set (\w+) +\[concat ([^\]]+)\]$} $line -> name list]} {
    dict set ports $name [patterns $list]
    continue
  }
  if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    if {![dict exists $references $clock]} {
      fail "$mode: no reference pin chosen for $clock"
    }
    set pin [dict get $references $clock]
    dict set outside $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend lines "# $pin is the $clock register"
    lappend lines "# nearest the mean clock arrival of this layout at $corner."
    continue
  }
  while {[regexp {\{\*\}\$(\w+)} $line -> name]} {
    if {![dict exists $outside $name]} {
      fail "$mode: no reference for $name in $source"
    }
    set line [string map [list "{*}\$$name" [dict get $outside $name]] $line]
  }
  while {[regexp {\[concat ([^\]]+)\]} $line match list]} {
    set line [string map [list $match [port_list [patterns $list]]] $line]
  }
  while {[regexp {\$(\w+)} $line match name]} {
    set line [string map [list $match [port_list [patterns [list $match]]]] $line]
  }
  lappend lines $line
}

# title line names the written file
set title [lindex $lines 1]
if {![regsub {^# \S+ :} $title "# [file tail $written] :" title]} {
  fail "$mode: no title line in $source"
}
lset lines 1 $title

# no blank line under a title or after another
set tidy {}
foreach line $lines {
  set previous [lindex $tidy end]
  set title [lindex $tidy end-1]
  if {$line eq "" && [llength $tidy] > 3 && ($previous eq "" || ([string match "# ====*" $previous] && [string match "# \[A-Za-z\]*" $title]))} {
    continue
  }
  lappend tidy $line
}
set lines $tidy

set body [join $lines "\n"]
foreach {pattern what} {
  {\$}                   "a variable"
  {\{\*\}}               "an expansion"
  {(^|\n)\s*source\s}    "a source"
  {(^|\n)\s*proc\s}      "a proc"
  {(^|\n)\s*if\s}        "a condition"
  {(^|\n)\s*set\s}       "an assignment"
  {clock_tree_built}     "a flow variable"
  {at_mean_arrival}      "the helper"
  {\[concat\s}           "a concat"
} {
  if {[regexp $pattern $body]} {
    fail "$mode: written SDC still holds $what"
  }
}

set handle [open $written w]
puts $handle $body
close $handle

puts "VIEWS: $mode plain SDC [file tail $written], [llength $lines] lines"
