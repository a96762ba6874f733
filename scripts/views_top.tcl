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

# The models under test, and where a measuring run leaves their port slack
set liberty_dir $::env(VIEWS_LIBERTY_DIR)
set prefix      $::env(VIEWS_LIBERTY_PREFIX)
set measure     [expr {[info exists ::env(VIEWS_TOP_SLACKS)] ? $::env(VIEWS_TOP_SLACKS) : ""}]

set block_lef $views_dir/$block.lef
# The budgets are the same in every corner's file, and the reference pins
# are set aside here.
set sdc       $views_dir/${block}_func_SS.sdc
set top_file  $views_dir/work/$top.v
set top_sdc   $views_dir/work/${top}_${prefix}func.sdc
set libraries [dict create]
set flat_files [dict create]
foreach corner $corners {
  dict set libraries $corner $liberty_dir/$prefix$corner.lib
  dict set flat_files $corner $views_dir/work/flat_ports_$corner.txt
}
foreach file [concat $block_lef $sdc [dict values $libraries] [dict values $flat_files]] {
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
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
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

# The block's reference pins do not exist at the top, so the budgets count
# from the clock edge at the block's clock pins here and are moved to the
# reference pins' arrival when compared. The clocks stay propagated. With
# ideal ones OpenSTA takes a model's clock pin for its registers and moves
# the pin early by the model's clock tree path, which it reads from the first
# corner loaded at every corner.
set handle [open $sdc r]
set constraints [read $handle]
close $handle
set handle [open $top_sdc w]
puts -nonewline $handle [regsub -all { -reference_pin \[get_pins \{[^\}]+\}\]} $constraints {}]
close $handle
read_sdc $top_sdc

set bits [tcl::mathop::+ {*}[lmap width [dict values $widths] {expr {max($width, 1)}}]]
puts "TOP views loaded: $block_lef (abstract), [join [dict values $libraries] {, }] (timing models)"
puts "TOP kit views loaded: technology LEF, Liberty of the buffers and macros at each corner"
puts "TOP views not loaded: the block's netlist, parasitics and GDS, the shift and capture SDCs"
puts "TOP top netlist $top_file, [dict size $widths] ports ($bits bits), constraints $sdc without its reference pins"

# =============================================================================
# Port timing by interface
# =============================================================================
# The top has no clock tree, so the SDC's budgets count from the clock edge
# at the block's clock pins.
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

set rule [string repeat - 132]
puts ""
puts "TOP port timing, budgets of func.sdc from the clock edge at the block's clock pins (ps)"
puts $rule
puts [format "%-4s %-6s %9s %9s  %9s %9s %9s %9s %9s  %s" \
  port corner in_setup in_hold c2o_max allowed out_setup c2o_min out_hold "worst pins"]
puts $rule
foreach corner $timed {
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
    lassign $in_setup in_setup_slack - - in_setup_pin
    lassign $in_hold in_hold_slack - - in_hold_pin
    lassign $out_setup out_setup_slack c2o_max budget out_setup_pin
    lassign $out_hold out_hold_slack c2o_min - out_hold_pin
    puts [format "%-4s %-6s %9.1f %9.1f  %9.1f %9.1f %9.1f %9.1f %9.1f  %s %s %s %s" \
      $interface $corner $in_setup_slack $in_hold_slack $c2o_max $budget $out_setup_slack \
      $c2o_min $out_hold_slack [file tail $in_setup_pin] [file tail $in_hold_pin] $out_setup_pin $out_hold_pin]
  }
}
puts $rule

# =============================================================================
# Models against flat timing, port by port
# =============================================================================
# Flat timing is the block's netlist and SPEF under the written func SDC,
# from the views' model sessions. A port whose budget has a reference pin is
# moved here by that pin's clock arrival, midway between early and late.
# Flat timing credits the clock tree that the port register shares with the
# reference pin, so the early and late arrivals would each move it too far.
proc read_flat {file} {
  set flat [dict create ports {} references {}]
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
      corner - "" {}
      reference {
        lassign $line - clock pin early late
        dict set flat references $clock [list $early $late]
      }
      port {
        lassign $line - name max min
        dict set flat ports $name [string map {open none constant none} [list $max $min]]
      }
      default {
        fail "unparsed line in $file: $line"
      }
    }
  }
  close $handle
  return $flat
}

proc port_slack {port direction side corner} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set found [worst [list $option $port] {} $side $corner]
  if {$found eq ""} {
    return none
  }
  return [lindex $found 0]
}

# the clock of each port's budget
set port_clocks [dict create]
foreach {match command clock patterns} [regexp -all -inline \
    {(set_input_delay|set_output_delay)\s+-clock (\w+) -reference_pin \[get_pins \{[^\}]+\}\] -max \S+ \[get_ports \{?([^\]\}]+)\}?\]} \
    $constraints] {
  foreach port [get_ports $patterns] {
    dict set port_clocks [get_full_name $port] $clock
  }
}
if {[dict size $port_clocks] == 0} {
  fail "no budget with a reference pin in $sdc"
}

set clock_ports [lmap pin [get_ports {core_clk pix_clk apb_clk scan_clk}] {get_full_name $pin}]
set rows {}
set misses {}
foreach corner $corners {
  set flat [read_flat [dict get $flat_files $corner]]
  set slacks {}
  foreach name [lsort -dictionary [dict keys [dict get $flat ports]]] {
    if {$name in $clock_ports || $name in $supplies} {
      continue
    }
    set port [get_ports $name]
    if {$port eq ""} {
      fail "no top port $name"
    }
    set direction [get_property $port direction]
    set shifts {0 0}
    if {[dict exists $port_clocks $name]} {
      set clock [dict get $port_clocks $name]
      if {![dict exists $flat references $clock]} {
        fail "$corner: no reference arrival of $clock in [dict get $flat_files $corner]"
      }
      lassign [dict get $flat references $clock] early late
      set middle [expr {($early + $late) / 2.0}]
      set shifts [expr {$direction eq "input" ? [list [expr {-$middle}] $middle] : [list $middle [expr {-$middle}]]}]
    }
    set model_pair {}
    foreach side {max min} check {setup hold} flat_slack [dict get $flat ports $name] shift $shifts {
      set model_slack [port_slack $port $direction $side $corner]
      if {$model_slack ne "none"} {
        set model_slack [format %.2f [expr {$model_slack + $shift}]]
      }
      lappend model_pair $model_slack
      if {$flat_slack eq "none" && $model_slack eq "none"} {
        continue
      }
      if {$flat_slack eq "none"} {
        set difference none
      } elseif {$model_slack eq "none"} {
        set difference none
        lappend misses "$name $corner $check: timed flat ($flat_slack ps), untimed in the model"
      } else {
        set difference [format %.2f [expr {$model_slack - $flat_slack}]]
        if {$difference > 1.0} {
          lappend misses "$name $corner $check: model $model_slack ps, flat $flat_slack ps, better by $difference ps"
        }
      }
      lappend rows [list $name $corner $check $flat_slack $model_slack $difference]
    }
    lappend slacks "port $name [join $model_pair { }]"
  }
  if {$measure ne ""} {
    set handle [open ${measure}_$corner.txt w]
    puts $handle [join $slacks "\n"]
    close $handle
  }
}

set rule [string repeat - 72]
puts ""
puts "TOP models against flat timing, port by port (ps; difference is model minus flat)"
puts $rule
puts [format "%-18s %-6s %-6s %12s %12s %12s" port corner check flat model difference]
puts $rule
foreach row $rows {
  puts [format "%-18s %-6s %-6s %12s %12s %12s" {*}$row]
}
puts $rule

if {$measure ne ""} {
  puts "TOP measured: [llength $rows] port checks of the models in ${measure}_*.txt, [llength $misses] better than flat"
  exit 0
}
foreach miss $misses {
  puts "TOP FAIL: $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
puts ""
puts "TOP DONE: $block timed at $top from its abstract and timing models at [join $corners {, }],\
  [llength $rows] port checks no better than flat timing"
