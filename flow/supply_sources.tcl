# ============================================================================
# supply_sources.tcl : supply sources at the die edge
# ============================================================================

# The chip's strap meets each supply pin at the die edge, so a rail is held
# at its voltage only there: on a square of the pin's width at the edge
# that the pin reaches. Gives x, y and size in um for each pin of the net.
# A pin that reaches no die edge stops the analysis.
proc edge_sources {block net_name} {
  set dbu     [$block getDbUnitsPerMicron]
  set die     [$block getDieArea]
  set sources {}
  set bterm   [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 871 "$net_name has no block pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$y0 == [$die yMin]} {
        set size [expr {$x1 - $x0}]
        set x    [expr {($x0 + $x1) / 2.0}]
        set y    [expr {$y0 + $size / 2.0}]
      } elseif {$y1 == [$die yMax]} {
        set size [expr {$x1 - $x0}]
        set x    [expr {($x0 + $x1) / 2.0}]
        set y    [expr {$y1 - $size / 2.0}]
      } elseif {$x0 == [$die xMin]} {
        set size [expr {$y1 - $y0}]
        set x    [expr {$x0 + $size / 2.0}]
        set y    [expr {($y0 + $y1) / 2.0}]
      } elseif {$x1 == [$die xMax]} {
        set size [expr {$y1 - $y0}]
        set x    [expr {$x1 - $size / 2.0}]
        set y    [expr {($y0 + $y1) / 2.0}]
      } else {
        utl::error FLW 872 [format "%s pin (%.3f, %.3f) to (%.3f, %.3f) reaches no die edge" $net_name \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
      lappend sources [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$size / double($dbu)}]]
    }
  }
  return $sources
}
