# ============================================================================
# taps.tcl : supply pins of the stitcher
# ============================================================================

# Each rail is fed at five taps on its TopMetal2 straps: three on the
# southernmost strap, at a sixth, a half and five sixths of the width, and
# one at each end of the strap nearest the middle of the core height. A tap
# sits where a TopMetal1 strap of its rail crosses, so that its current
# goes down through a full TopVia2 array. Each tap is a block pin that runs
# on TopMetal2, at the strap width, from the far side of the tap to the die
# edge, so that a chip strap meets it from outside the outline. Where the
# other rail's strap lies in the way, that strap is cut around the pin.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# TopMetal2 space between a pin and the cut ends of the other rail's strap,
# the value of TM2.bR (floorplan document, supply pins)
set pin_gap [expr {round(5.0 * $dbu)}]

proc strap_centres {net layer vertical} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      if {$vertical} {
        lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      } else {
        lappend centres [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc strap_width {net layer} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        return [expr {min([$sbox getDX], [$sbox getDY])}]
      }
    }
  }
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# ----------------------------------------------------------------------------
# Tap positions
# ----------------------------------------------------------------------------
set tap_layer [$tech findLayer TopMetal2]
set taps {}
foreach net_name {VDD VSS} {
  set net     [$block findNet $net_name]
  set columns [strap_centres $net TopMetal1 1]
  set rows    [strap_centres $net TopMetal2 0]
  set south   [lindex $rows 0]
  set middle  [nearest $rows [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach {tap x y edge} [list \
      south_west [nearest $columns [expr {[$core xMin] + [$core dx] / 6}]]     $south  south \
      south      [nearest $columns [expr {[$core xMin] + [$core dx] / 2}]]     $south  south \
      south_east [nearest $columns [expr {[$core xMin] + 5 * [$core dx] / 6}]] $south  south \
      mid_west   [lindex $columns 0]                                           $middle west \
      mid_east   [lindex $columns end]                                         $middle east] {
    lappend taps [list $net_name $tap $x $y $edge [expr {[strap_width $net TopMetal2] / 2}]]
  }
}

# ----------------------------------------------------------------------------
# Pin rectangles
# ----------------------------------------------------------------------------
# From the die edge to the far side of the tap square
set pins {}
foreach tap $taps {
  lassign $tap net_name name x y edge half
  switch $edge {
    south { set rectangle [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {$y + $half}]] }
    west  { set rectangle [list [$die xMin] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] }
    east  { set rectangle [list [expr {$x - $half}] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]] }
  }
  lappend pins [list $net_name $name $rectangle]
}

# ----------------------------------------------------------------------------
# Cuts in the other rail
# ----------------------------------------------------------------------------
# Every TopMetal2 shape of the other rail within the gap of a pin is cut
# back to the gap. A TopVia2 array of that rail inside the gap would lose
# its metal, so it stops the flow.
set cuts {}
foreach pin $pins {
  lassign $pin net_name name rectangle
  lassign $rectangle x0 y0 x1 y1
  set keep_x0 [expr {$x0 - $pin_gap}]
  set keep_y0 [expr {$y0 - $pin_gap}]
  set keep_x1 [expr {$x1 + $pin_gap}]
  set keep_y1 [expr {$y1 + $pin_gap}]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  foreach swire [$other getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[$via getTopLayer] eq $tap_layer} {
          utl::error FLW 861 [format "%s pin %s: a %s via at (%.2f, %.2f) lies within the gap" $net_name $name \
            [$other getName] [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}]]
        }
        continue
      }
      if {[$sbox getTechLayer] ne $tap_layer} {
        continue
      }
      set shape_type [$sbox getWireShapeType]
      set pieces {}
      if {[$sbox xMin] < $keep_x0} {
        lappend pieces [list [$sbox xMin] [$sbox yMin] $keep_x0 [$sbox yMax]]
      }
      if {[$sbox xMax] > $keep_x1} {
        lappend pieces [list $keep_x1 [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      set middle_x0 [expr {max([$sbox xMin], $keep_x0)}]
      set middle_x1 [expr {min([$sbox xMax], $keep_x1)}]
      if {[$sbox yMin] < $keep_y0} {
        lappend pieces [list $middle_x0 [$sbox yMin] $middle_x1 $keep_y0]
      }
      if {[$sbox yMax] > $keep_y1} {
        lappend pieces [list $middle_x0 $keep_y1 $middle_x1 [$sbox yMax]]
      }
      lappend cuts [format "%s TopMetal2 (%.2f, %.2f) to (%.2f, %.2f) cut for %s %s" [$other getName] \
        [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
        [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}] $net_name $name]
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        odb::dbSBox_create $swire $tap_layer {*}$piece $shape_type
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Stubs and pins
# ----------------------------------------------------------------------------
set tap_file [open $::env(REPORTS_DIR)/2_taps.txt w]
puts $tap_file "# net tap layer tap_x_um tap_y_um pin_x0_um pin_y0_um pin_x1_um pin_y1_um"
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach tap $taps pin $pins {
    lassign $tap tap_net name x y
    if {$tap_net ne $net_name} {
      continue
    }
    set rectangle [lindex $pin 2]
    odb::dbSBox_create $swire $tap_layer {*}$rectangle STRIPE
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $tap_layer {*}$rectangle
    puts $tap_file [format "%s %-10s TopMetal2 %.3f %.3f %s" $net_name $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join [lmap value $rectangle {format %.3f [expr {$value / double($dbu)}]}] " "]]
  }
}
foreach cut $cuts {
  puts $tap_file "# $cut"
}
close $tap_file
puts "Supply pins: [llength $pins] on TopMetal2 to the die edge, [llength $cuts] strap cuts"
