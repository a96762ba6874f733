# =============================================================================
# views_top.tcl : block views timed at a top of their own
# =============================================================================

source flow/lib/platform.tcl
source flow/strahan_fsc/setup.tcl
suppress_message STA 1212

proc fail {message} {
  puts "TOP FAIL: $message"
  exit 1
}

set views_dir $::env(VIEWS_DIR)
set block     $::design
set top       ${block}_top
set corners   {SS TT FF}
set timed     {SS FF}

set block_lef $views_dir/$block.lef
set sdc       $views_dir/${block}_func.sdc
set top_file  $views_dir/$top.v
set libraries [dict create]
foreach corner $corners {
  dict set libraries $corner $views_dir/${block}_$corner.lib
}
set arrival_files [dict create]
foreach corner $timed {
  dict set arrival_files $corner $views_dir/work/clock_arrival_$corner.txt
}
foreach file [concat $block_lef $sdc [dict values $libraries] [dict values $arrival_files]] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no view $file"
  }
}

# =============================================================================
# Abstract and top netlist
# =============================================================================
read_lef $::tech_lef
read_lef $block_lef
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  fail "no macro $block in $block_lef"
}

# Ports follow the abstract's signal pins, a bus as one port.
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  } else {
    set width 0
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}

set handle [open $top_file w]
puts $handle "// $top : $block alone, for its views"
puts $handle "module $top ("
set ports {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width ? "\[[expr {$width - 1}]:0\]" : ""}]
  lappend ports [format "  %-6s wire %-7s %s" [dict get $directions $name] $range $name]
}
puts $handle "[join $ports ",\n"]\n);"
set connections [lmap name [lsort [dict keys $widths]] {format "    .%s (%s)" $name $name}]
puts $handle "  $block u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

# =============================================================================
# Timing views
# =============================================================================
# The kit's buffers serve the SDC's driving cells and the macros' views its
# derates. Neither is instantiated at this top.
define_corners {*}$corners
dict for {corner liberty} $libraries {
  read_liberty -corner $corner $liberty
  foreach lib [concat [lsearch -all -inline [platform_libs $corner] *INVBUF*] $::macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $top_file
link_design $top

# The block's pins are timed with propagated clocks. With ideal ones OpenSTA
# takes a model's clock pin for its registers and moves the pin early by the
# model's clock tree path, which it reads from the first corner loaded at
# every corner.
set ::clock_tree_built 1
read_sdc $sdc

set bits [tcl::mathop::+ {*}[lmap width [dict values $widths] {expr {max($width, 1)}}]]
puts "TOP views loaded: $block_lef (abstract), [join [dict values $libraries] {, }] (timing models)"
puts "TOP kit views loaded: technology LEF, Liberty of the buffers and macros at each corner"
puts "TOP views not loaded: the block's netlist, parasitics and GDS, the shift and capture SDCs"
puts "TOP top netlist $top_file, [dict size $widths] ports ($bits bits), constraints $sdc"

# =============================================================================
# Port timing
# =============================================================================
# The top has no clock tree, so the SDC's budgets count from the clock edge
# at the block's clock pins. The block's own sign-off counts them from the
# mean clock arrival at its registers instead, which the views' sessions
# measured, so the second table shifts every port by that arrival.
#
# The models carry no on-chip variation, since write_timing_model sets the
# SDC's derates aside, and one clock-to-output value serves both checks.
# Hold read here is therefore optimistic against flat timing of the block.
set interfaces {
  pix {pix_*}
  rd  {rd_*}
  apb {apb_p*}
}

proc worst {from to side corner} {
  set paths [find_timing_paths {*}$from {*}$to -path_delay $side -scenes $corner \
    -group_path_count 10000 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [sta::time_sta_ui [$path data_arrival_time]] \
        [sta::time_sta_ui [$path data_required_time]] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path endpoint_clock]]]
    }
  }
  return $found
}

proc read_arrivals {file} {
  set arrivals [dict create]
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set arrivals {*}$line
    }
  }
  close $handle
  return $arrivals
}

set rule [string repeat - 132]
set header [format "%-4s %-6s %9s %9s  %9s %9s %9s %9s %9s  %9s  %s" \
  port corner in_setup in_hold c2o_max allowed out_setup c2o_min out_hold mean_clk "worst pins"]
set rows [dict create]
foreach corner $timed {
  set arrivals [read_arrivals [dict get $arrival_files $corner]]
  foreach {interface pattern} $interfaces {
    set inputs  [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      fail "$interface: no input or no output ports match $pattern"
    }
    set in_setup  [worst [list -from $inputs] {} max $corner]
    set in_hold   [worst [list -from $inputs] {} min $corner]
    set out_setup [worst {} [list -to $outputs] max $corner]
    set out_hold  [worst {} [list -to $outputs] min $corner]
    foreach {name found} [list "$interface input setup" $in_setup "$interface input hold" $in_hold \
                               "$interface output setup" $out_setup "$interface output hold" $out_hold] {
      if {$found eq ""} {
        fail "$corner: no $name path"
      }
    }
    set clock [lindex $out_setup 4]
    if {![dict exists $arrivals $clock]} {
      fail "$corner: no mean arrival of $clock in [dict get $arrival_files $corner]"
    }
    dict set rows $corner $interface [list $in_setup $in_hold $out_setup $out_hold [dict get $arrivals $clock] $clock]
  }
}

# Clock edges are at 0, so an output's arrival is its clock-to-output from
# the clock port, whose driving cell adds about 1.5 ps, and its setup
# requirement the latest clock-to-output that the budget allows.
foreach frame {pin mean} {
  puts ""
  if {$frame eq "pin"} {
    puts "TOP port timing, budgets of func.sdc from the clock edge at the block's clock pins (ps)"
  } else {
    puts "TOP port timing, budgets of func.sdc from the mean clock arrival at the block's registers (ps)"
  }
  puts $rule
  puts $header
  puts $rule
  foreach corner $timed {
    foreach {interface pattern} $interfaces {
      lassign [dict get $rows $corner $interface] in_setup in_hold out_setup out_hold mean clock
      set shift [expr {$frame eq "mean" ? $mean : 0.0}]
      lassign $in_setup in_setup_slack - - in_setup_pin
      lassign $in_hold in_hold_slack - - in_hold_pin
      lassign $out_setup out_setup_slack c2o_max budget out_setup_pin
      lassign $out_hold out_hold_slack c2o_min - out_hold_pin
      puts [format "%-4s %-6s %9.1f %9.1f  %9.1f %9.1f %9.1f %9.1f %9.1f  %9.1f  %s %s %s %s" \
        $interface $corner [expr {$in_setup_slack - $shift}] [expr {$in_hold_slack + $shift}] \
        [expr {$c2o_max - $shift}] $budget [expr {$out_setup_slack + $shift}] \
        [expr {$c2o_min - $shift}] [expr {$out_hold_slack - $shift}] $mean \
        [file tail $in_setup_pin] [file tail $in_hold_pin] $out_setup_pin $out_hold_pin]
    }
  }
  puts $rule
}
puts ""
puts "TOP DONE: $block timed at $top from its abstract and timing models, at [join $timed { and }]"
