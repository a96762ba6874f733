# =============================================================================
# design_figures.tcl : utilization, SLVT share and cell counts
# =============================================================================

# openroad -exit -no_init -threads 1 -db DESIGN.odb scripts/design_figures.tcl
# (or FIGURES_DB=DESIGN.odb in the environment)

set slvt_limit_pct 35.0

proc fail {message} {
  puts "FIGURES FAIL: $message"
  exit 1
}

# =============================================================================
# Database
# =============================================================================
set source "the database given with -db"
if {[info exists ::env(FIGURES_DB)] && $::env(FIGURES_DB) ne ""} {
  if {![file exists $::env(FIGURES_DB)]} {
    fail "no database $::env(FIGURES_DB)"
  }
  if {[catch {read_db $::env(FIGURES_DB)} message]} {
    fail "cannot read $::env(FIGURES_DB): $message"
  }
  set source $::env(FIGURES_DB)
}
if {[[ord::get_db] getChip] eq "NULL"} {
  fail "no database: give it with -db or FIGURES_DB"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0} {
  fail "the core area is empty"
}

# =============================================================================
# Rows
# =============================================================================
# Rows are cut around the macros, so their area is the placeable part of the
# core. Every standard cell must sit on a row. A cell that does not would
# lie outside the area over which the figures are counted.
set row_area 0.0
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
if {$row_area <= 0.0} {
  fail "no rows in [$block getName]"
}

proc on_row {box} {
  if {![dict exists $::rows_at [$box yMin]]} {
    return 0
  }
  foreach span [dict get $::rows_at [$box yMin]] {
    lassign $span x_min x_max y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMax] <= $y_max} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Cell kinds
# =============================================================================
# Physical cells (taps, fill, decap) are counted apart and stay out of the
# SLVT share, which is taken over the cells that carry logic.
proc cell_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} { return macro }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} { return tap }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name]} { return fill }
  if {[string match DECAP* $name]} { return decap }
  switch -glob $name {
    SDF*       { return "scan flop" }
    DFF*       { return flop }
    ASYNC_DFF* { return flop }
    DHL*       { return latch }
    DLL*       { return latch }
    ICG*       { return "clock gate" }
    BUF*       { return buffer }
    HB*        { return buffer }
    INV*       { return inverter }
    CKINV*     { return inverter }
    TIE*       { return tie }
  }
  return logic
}

set kinds {"scan flop" flop latch "clock gate" buffer inverter tie logic tap decap fill macro}
set physical {tap decap fill macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach vt {L R SL} {
  set vt_count($vt) 0
}
set unplaced 0
set unknown_vt {}
set occupied 0.0
set on_rows 0.0
set off_row {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  set full [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $full}]

  # area over the core only; an unplaced cell counts whole
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    set inside $full
  } else {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set inside [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy / $dbu / $dbu : 0.0}]
  }
  if {$kind ne "fill"} {
    set occupied [expr {$occupied + $inside}]
  }
  if {$kind ne "macro" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
    if {[on_row [$inst getBBox]]} {
      if {$kind ne "fill"} {
        set on_rows [expr {$on_rows + $full}]
      }
    } else {
      lappend off_row [$inst getName]
    }
  }

  if {$kind ni $physical} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr vt_count($vt)
    } else {
      lappend unknown_vt [$master getName]
    }
  }
}

set cells 0
set cell_area 0.0
foreach kind $kinds {
  if {$kind ni $physical} {
    incr cells $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
  }
}
if {$cells == 0} {
  fail "no standard cells in [$block getName]"
}
if {[llength $unknown_vt] > 0} {
  fail "[llength $unknown_vt] cells of no known Vt, such as [lindex $unknown_vt 0]"
}

set utilization [expr {100.0 * $occupied / $core_area}]
set row_utilization [expr {100.0 * $on_rows / $row_area}]
set beside_macros [expr {100.0 * ($occupied - $area(macro)) / ($core_area - $area(macro))}]
set slvt_share [expr {100.0 * $vt_count(SL) / $cells}]

# =============================================================================
# Tables
# =============================================================================
proc rule {widths} {
  set parts {}
  foreach width $widths {
    lappend parts [string repeat = $width]
  }
  puts [join $parts "  "]
}

proc row {widths values} {
  set parts {}
  foreach width $widths value $values {
    lappend parts [format "%-${width}s" $value]
  }
  puts [string trimright [join $parts "  "]]
}

puts ""
puts "Figures of [$block getName] from $source."
puts ""
set widths {34 26}
rule $widths
row $widths {Figure Value}
rule $widths
row $widths [list "die" [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
row $widths [list "core" [format "%.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]
row $widths [list "core area" [format "%.1f um2" $core_area]]
row $widths [list "row area" [format "%.1f um2" $row_area]]
row $widths [list "cells, taps and macros in the core" [format "%.1f um2" $occupied]]
row $widths [list "utilization" [format "%.2f %%" $utilization]]
row $widths [list "utilization beside macros" [format "%.2f %%" $beside_macros]]
row $widths [list "utilization of the rows" [format "%.2f %%" $row_utilization]]
row $widths [list "logic cells" $cells]
row $widths [list "SLVT share" [format "%.2f %% (limit %.0f %%)" $slvt_share $slvt_limit_pct]]
rule $widths

puts ""
puts "Cells by kind are listed below. Fill is left out of the utilization."
puts ""
set widths {12 8 11 7 7 7}
rule $widths
row $widths {Kind Cells "Area um2" LVT RVT SLVT}
rule $widths
foreach kind $kinds {
  set by_vt($kind) {0 0 0}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set column [lsearch {L R SL} $vt]
    lset by_vt($kind) $column [expr {[lindex $by_vt($kind) $column] + 1}]
  }
}
foreach kind $kinds {
  row $widths [concat [list $kind $count($kind) [format "%.1f" $area($kind)]] $by_vt($kind)]
}
rule $widths
row $widths [list "logic total" $cells [format "%.1f" $cell_area] $vt_count(L) $vt_count(R) $vt_count(SL)]
rule $widths
puts ""

if {$unplaced > 0} {
  puts "note: $unplaced cells are not placed and count whole in the utilization"
}
puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "FIGURE row_utilization_pct %.2f" $row_utilization]
puts [format "FIGURE slvt_pct %.2f" $slvt_share]
puts "FIGURE logic_cells $cells"

if {[llength $off_row] > 0} {
  fail "[llength $off_row] placed cells on no row, such as [lindex $off_row 0], so the figures leave them out"
}
if {$slvt_share > $slvt_limit_pct} {
  fail [format "SLVT share %.2f %% is over the limit of %.0f %%" $slvt_share $slvt_limit_pct]
}
puts [format "FIGURES PASS: SLVT %.2f %% of %d cells, utilization %.2f %%" $slvt_share $cells $utilization]
