# ============================================================================
# check_floorplan.tcl : floorplan, grid and layer checks of the placed stch
# ============================================================================

# Run through the flow's environment (make check-floorplan), so that the
# settings are the ones the flow used. CHECK_FLOORPLAN_DB overrides the
# database, and CHECK_FLOORPLAN_CASE names a script of tests/cases that
# damages it first. CHECK_FLOORPLAN_STAGE=final holds a routed database to
# the final utilization ceiling instead of the starting target (make
# check-final-layout). The last line is "check_floorplan: PASS" or "FAIL".

# Targets of the floorplan and power grid sections of the physical design
# document
set target_utilization_pct 53.0
set utilization_window_pct 3.0
set final_utilization_pct  63.0
set target_aspect          2.0
set min_vertical_channel   200.0
set min_middle_channel     95.0
set min_south_channel      65.0
set min_back_to_back       2.0
set min_halo               10.0
set row_orientations       {MX R0 MX R0}
set column_memories        {left local local right}
set pin_layer              Metal4
set top_signal_layer       Metal5
set top_supply_layer       TopMetal2
set min_via4_cuts          150
set taps_per_rail          5
set min_tap_metal2_width   9.4
set min_tap_metal1_width   10.0
set min_tap_via2_cuts      15
set min_pin_clearance      5.0
set wide_metal2            5.0
set wide_metal2_space      5.0
set wide_metal2_run        50.0

set flow_dir  [file dirname [file normalize [info script]]]
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

set findings 0
proc fail {check text} {
  incr ::findings
  puts "check_floorplan: FAIL $check: $text"
}

proc pass {check text} {
  puts "check_floorplan: ok   $check: $text"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set database $::env(CHECK_FLOORPLAN_DB)
}
if {![file exists $database]} {
  puts "check_floorplan: FAIL design: $database does not exist"
  puts "check_floorplan: FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
puts "check_floorplan: design $database"

if {[info exists ::env(CHECK_FLOORPLAN_CASE)]} {
  puts "check_floorplan: case $::env(CHECK_FLOORPLAN_CASE)"
  source $::env(CHECK_FLOORPLAN_CASE)
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fail outline [format "core is %.2f x %.2f um, aspect %.3f against %.1f" [um [$core dx]] [um [$core dy]] $aspect $target_aspect]
} else {
  pass outline [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set stage final
if {![info exists ::env(CHECK_FLOORPLAN_STAGE)] || $::env(CHECK_FLOORPLAN_STAGE) ne "final"} {
  set stage placed
}
set areas [format "cells %.3f mm2, SRAMs %.3f mm2, core %.3f mm2" [expr {$cell_area / $dbu / $dbu * 1e-6}] \
  [expr {$macro_area / $dbu / $dbu * 1e-6}] [expr {$core_area / $dbu / $dbu * 1e-6}]]
if {$stage eq "final"} {
  set message [format "%.1f%% at the final layout (%s), at most %.0f%%" $utilization $areas $final_utilization_pct]
  set over    [expr {$utilization > $final_utilization_pct}]
} else {
  set message [format "%.1f%% (%s), target %.0f%% +/- %.0f" $utilization $areas \
    $target_utilization_pct $utilization_window_pct]
  set over    [expr {abs($utilization - $target_utilization_pct) > $utilization_window_pct}]
}
if {$over} {
  fail utilization $message
} else {
  pass utilization $message
}

# ----------------------------------------------------------------------------
# SRAM columns and rows
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne $sram_name} {
      fail macros "[$inst getName] is a [[$inst getMaster] getName]"
    }
    lappend srams $inst
  }
}
if {[llength $srams] != 16} {
  fail macros "[llength $srams] SRAMs, expected 16"
}

set column_edges {}
set row_edges    {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend column_edges [$box xMin]
  lappend row_edges    [$box yMin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail macros "[$inst getName] lies outside the core"
  }
}
set column_edges [lsort -integer -unique $column_edges]
set row_edges    [lsort -integer -decreasing -unique $row_edges]
if {[llength $column_edges] != 4 || [llength $row_edges] != 4} {
  fail macros "SRAMs stand in [llength $column_edges] columns and [llength $row_edges] rows, expected 4 and 4"
} else {
  # Orientation by row and memory by column
  foreach inst $srams {
    set box    [$inst getBBox]
    set column [lsearch $column_edges [$box xMin]]
    set row    [lsearch $row_edges [$box yMin]]
    set want   [lindex $row_orientations $row]
    if {[$inst getOrient] ne $want} {
      fail orientation "[$inst getName] in row R[expr {$row + 1}] is [$inst getOrient], expected $want"
    }
    set memory [lindex $column_memories $column]
    if {![regexp "u_${memory}_memory" [$inst getName]]} {
      fail macros "[$inst getName] stands in column [expr {$column + 1}], which holds the $memory memory"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail halo "[$inst getName] has no placement halo"
    } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $min_halo * $dbu} {
      fail halo [format "%s halo %.2f %.2f %.2f %.2f um, below %.1f" [$inst getName] \
        [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] $min_halo]
    }
  }
  pass orientation "rows from north [join $row_orientations { }], never rotated"

  # Flush outer columns and channel widths
  set sram_width  [[[lindex $srams 0] getMaster] getWidth]
  set sram_height [[[lindex $srams 0] getMaster] getHeight]
  if {[lindex $column_edges 0] != [$core xMin] || [lindex $column_edges 3] + $sram_width != [$core xMax]} {
    fail columns "outer columns are not flush with the west and east core edges"
  }
  set channels {}
  for {set column 0} {$column < 3} {incr column} {
    lappend channels [um [expr {[lindex $column_edges [expr {$column + 1}]] - [lindex $column_edges $column] - $sram_width}]]
  }
  if {[tcl::mathfunc::min {*}$channels] < $min_vertical_channel} {
    fail columns [format "vertical channels %s um, below %.0f" [join [lmap c $channels {format %.2f $c}] { }] $min_vertical_channel]
  } else {
    pass columns [format "flush west and east, vertical channels %s um" [join [lmap c $channels {format %.2f $c}] { }]]
  }

  # Row gaps: R1 and R2, R3 and R4 back to back, H23 between R2 and R3
  lassign [lmap y $row_edges {um $y}] r1 r2 r3 r4
  set height      [um $sram_height]
  set gap_12      [expr {$r1 - $r2 - $height}]
  set gap_34      [expr {$r3 - $r4 - $height}]
  set middle      [expr {$r2 - $r3 - $height}]
  set south       [expr {$r4 - [um [$core yMin]]}]
  set band        [expr {[um [$core yMax]] - $r1 - $height}]
  set row_message [format "back to back %.2f and %.2f um, H23 %.2f um, H4 %.2f um, north band %.2f um" \
    $gap_12 $gap_34 $middle $south $band]
  if {min($gap_12, $gap_34) < $min_back_to_back || $middle < $min_middle_channel || $south < $min_south_channel} {
    fail rows $row_message
  } else {
    pass rows $row_message
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No cell row, and no legalized cell, inside an SRAM or its halo
set keep_outs {}
foreach inst $srams {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

proc overlaps_keep_out {x0 y0 x1 y1} {
  foreach area $::keep_outs {
    lassign $area a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_hits [overlaps_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_hits 0
set cells     0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  incr cell_hits [overlaps_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Global placement leaves cells between rows, so only a legalized database
# is held to the cell count
set legalized [regexp {^(3_5_place_dp|3_place|[4-6]_.*)\.odb$} [file tail $database]]
if {$row_hits > 0} {
  fail keep-out "$row_hits rows reach into an SRAM or its halo"
} elseif {$legalized && $cell_hits > 0} {
  fail keep-out "$cell_hits of $cells cells lie in an SRAM or its halo"
} else {
  pass keep-out "no row in an SRAM halo, $cell_hits of $cells cells there[expr {$legalized ? {} : { before legalization}}]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set order {}
set stream [open $flow_dir/pin_order.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "group *" $line]} {
    lappend order $line
  }
}
close $stream

set placed_pins {}
set pin_problems 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail pins "[$bterm getName] is not placed"
    incr pin_problems
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] != [$die yMax]} {
    fail pins [format "%s at (%.2f, %.2f) is not on the north edge" [$bterm getName] [um [$box xMin]] [um [$box yMin]]]
    incr pin_problems
  }
  if {$layer ne $pin_layer} {
    fail pins "[$bterm getName] is on $layer, not $pin_layer"
    incr pin_problems
  }
  lappend placed_pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set west_to_east [lmap pin [lsort -integer -index 1 $placed_pins] {lindex $pin 0}]
if {$west_to_east ne $order} {
  set index 0
  foreach want $order have $west_to_east {
    if {$want ne $have} {
      break
    }
    incr index
  }
  fail pins "order departs from pin_order.txt at position $index: [lindex $west_to_east $index] where [lindex $order $index] belongs"
  incr pin_problems
}
set clock_x [lindex [lsearch -inline -index 0 $placed_pins core_clk] 1]
set middle  [expr {([$core xMin] + [$core xMax]) / 2}]
if {$clock_x eq "" || abs($clock_x - $middle) > 5 * $dbu} {
  fail pins "core_clk is not in the middle of the north edge"
  incr pin_problems
}
if {$pin_problems == 0} {
  pass pins "[llength $placed_pins] ports on the north edge on $pin_layer in the committed order, core_clk at [format %.2f [um $clock_x]] um"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set layer_problems 0
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_signal_level} {
  fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), above $top_signal_layer"
  incr layer_problems
}
if {[$block getMaxRoutingLayer] > $top_signal_level} {
  fail layers "the database routes signals up to level [$block getMaxRoutingLayer], above $top_signal_layer"
  incr layer_problems
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_supply_level} {
          fail layers "[$net getName] has a shape on [[$sbox getTechLayer] getName], above $top_supply_layer"
          incr layer_problems
        }
      }
    }
  }
}

# Signal wires of a routed database are held to Metal5 by the routing check
# of the sign-off command ([routing] top_layer); this Tcl binding has no
# iterator over a net's wire shapes
if {$layer_problems == 0} {
  pass layers "signals up to $top_signal_layer ($::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)), supply up to $top_supply_layer"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Supply pins of every cell and SRAM on their nets
set before_grid $findings
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && [$iterm getNet] ne $vdd} {
      incr loose
    } elseif {$type eq "GROUND" && [$iterm getNet] ne $vss} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail grid "$loose supply pins are not on VDD or VSS"
}

# Connectivity of each rail. Before legalization cells stand between rows,
# so only the grid and the fixed SRAMs are judged.
set grid_scope [expr {$legalized ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_scope} connected] || $connected != 1} {
    fail grid "$net_name is not one connected grid"
  }
}

# Via4 cuts from the Metal5 straps onto each SRAM
# Cut layer and cut count of each via master, found once
proc via_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  set name [$via getName]
  if {![info exists ::via_cuts($name)]} {
    set layer ""
    set count 0
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set layer [[$box getTechLayer] getName]
        incr count
      }
    }
    set ::via_cuts($name) [list $layer $count]
  }
  return $::via_cuts($name)
}

set fewest_cuts {}
foreach net [list $vdd $vss] {
  set fewest ""
  array unset cuts
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [lindex [via_cuts $sbox] 0] ne "Via4"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach inst $srams {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr cuts([$inst getName]) [lindex [via_cuts $sbox] 1]
          break
        }
      }
    }
  }
  foreach inst $srams {
    set count [expr {[info exists cuts([$inst getName])] ? $cuts([$inst getName]) : 0}]
    if {$count < $min_via4_cuts} {
      fail grid "[$inst getName] has $count Via4 cuts on [$net getName], fewer than $min_via4_cuts"
    }
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
  }
  lappend fewest_cuts $fewest [$net getName]
}

# TopMetal2 wider than 5 um keeps 5 um from a neighbour that runs beside it
# for over 50 um (TM2.bR)
set metal2_shapes {}
foreach net [list $vdd $vss] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend metal2_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set closest ""
foreach first $metal2_shapes {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $metal2_shapes {
    lassign $second bx0 by0 bx1 by1
    if {$by0 >= $ay1} {
      set gap [expr {$by0 - $ay1}]
      set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    } elseif {$bx0 >= $ax1} {
      set gap [expr {$bx0 - $ax1}]
      set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    } else {
      continue
    }
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_metal2 * $dbu || min($bx1 - $bx0, $by1 - $by0) > $wide_metal2 * $dbu}]
    if {$wide && $run > $wide_metal2_run * $dbu} {
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
      if {$gap < $wide_metal2_space * $dbu} {
        fail grid [format "TopMetal2 shapes at (%.2f, %.2f) and (%.2f, %.2f) um are %.2f um apart over %.0f um" \
          [um $ax1] [um $ay1] [um $bx0] [um $by0] [um $gap] [um $run]]
      }
    }
  }
}
if {$closest eq ""} {
  fail grid "no wide TopMetal2 pair found to measure"
  set closest 0
}
if {$findings == $before_grid} {
  pass grid [format "all supply pins on VDD and VSS, both rails connected, at least %d %s and %d %s Via4 cuts on every SRAM, closest wide TopMetal2 pair %.2f um" \
    {*}$fewest_cuts [um $closest]]
}

# Supply pins: five a rail on TopMetal2, each drawn from its tap to the die
# edge at the tap's width, its tap over a TopMetal1 strap of its rail with a
# full TopVia2 array, and no shape of the other rail within the gap
proc shapes_at {net layer x y} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && $layer ne "TopVia2"} {
        continue
      }
      if {[$sbox isVia]} {
        if {[lindex [via_cuts $sbox] 0] ne $layer} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      if {$x >= [$sbox xMin] && $x <= [$sbox xMax] && $y >= [$sbox yMin] && $y <= [$sbox yMax]} {
        lappend found $sbox
      }
    }
  }
  return $found
}

set before_taps $findings
foreach net [list $vdd $vss] {
  set other [expr {$net eq $vdd ? $vss : $vdd}]
  set bterm [$block findBTerm [$net getName]]
  set bpins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
  if {[llength $bpins] != $taps_per_rail} {
    fail taps "[$net getName] has [llength $bpins] pins, expected $taps_per_rail"
    continue
  }
  foreach bpin $bpins {
    set box [lindex [$bpin getBoxes] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set where [format "%s pin (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] [um $x0] [um $y0] [um $x1] [um $y1]]
    if {[[$box getTechLayer] getName] ne $top_supply_layer} {
      fail taps "$where is on [[$box getTechLayer] getName]"
      continue
    }

    # Edge reached, width across the pin and the tap at its inner end
    if {$y0 == [$die yMin] || $y1 == [$die yMax]} {
      set width [expr {$x1 - $x0}]
      set tap_x [expr {($x0 + $x1) / 2}]
      set tap_y [expr {$y0 == [$die yMin] ? $y1 - $width / 2 : $y0 + $width / 2}]
    } elseif {$x0 == [$die xMin] || $x1 == [$die xMax]} {
      set width [expr {$y1 - $y0}]
      set tap_x [expr {$x0 == [$die xMin] ? $x1 - $width / 2 : $x0 + $width / 2}]
      set tap_y [expr {($y0 + $y1) / 2}]
    } else {
      fail taps "$where reaches no die edge"
      continue
    }
    if {[um $width] < $min_tap_metal2_width} {
      fail taps [format "%s is %.2f um wide, below %.1f" $where [um $width] $min_tap_metal2_width]
    }

    # The pin must be drawn metal of its net over its whole length
    set drawn 0
    foreach sbox [shapes_at $net TopMetal2 $x0 $y0] {
      if {[$sbox xMin] <= $x0 && [$sbox yMin] <= $y0 && [$sbox xMax] >= $x1 && [$sbox yMax] >= $y1} {
        set drawn 1
      }
    }
    if {!$drawn} {
      fail taps "$where has no TopMetal2 of [$net getName] under its whole length"
    }

    set metal1 [lindex [shapes_at $net TopMetal1 $tap_x $tap_y] 0]
    set via2   [lindex [shapes_at $net TopVia2 $tap_x $tap_y] 0]
    set metal1_width [expr {$metal1 eq "" ? 0 : [um [expr {min([$metal1 getDX], [$metal1 getDY])}]]}]
    set via2_cuts    [expr {$via2 eq "" ? 0 : [lindex [via_cuts $via2] 1]}]
    if {$metal1_width < $min_tap_metal1_width || $via2_cuts < $min_tap_via2_cuts} {
      fail taps [format "%s: its tap at (%.2f, %.2f) has %.2f um TopMetal1 and %d TopVia2 cuts" $where \
        [um $tap_x] [um $tap_y] $metal1_width $via2_cuts]
    }

    # Clearance to the other rail on TopMetal2
    set gap [expr {round($min_pin_clearance * $dbu)}]
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $top_supply_layer} {
          continue
        }
        if {[$sbox xMin] < $x1 + $gap && [$sbox xMax] > $x0 - $gap && [$sbox yMin] < $y1 + $gap && [$sbox yMax] > $y0 - $gap} {
          fail taps [format "%s has %s TopMetal2 (%.2f, %.2f) to (%.2f, %.2f) within %.1f um" $where [$other getName] \
            [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]] $min_pin_clearance]
        }
      }
    }
  }
}

if {$findings == $before_taps} {
  pass taps "$taps_per_rail pins a rail on $top_supply_layer from the tap to the die edge, at least $min_tap_metal2_width um wide, each tap over a TopMetal1 strap with a full TopVia2 array, the other rail $min_pin_clearance um or more away"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chain check runs in a session of its own on the same database, and
# its verdict joins this one
set scan_check $flow_dir/check_scan.tcl
if {![file exists $scan_check]} {
  fail scan "$scan_check does not exist"
} elseif {[catch {exec env SCAN_DESIGN=$database $::env(OPENROAD_EXE) -no_init -no_splash -exit $scan_check} output]} {
  puts $output
  fail scan "check_scan.tcl failed on $database"
} else {
  pass scan [lindex [split [string trim $output] \n] end]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$findings > 0} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
