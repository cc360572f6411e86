# ============================================================================
# widen_tapers.tcl : clock trunk wires at twice minimum width up to the pins
# ============================================================================

# The detailed router narrows a non-default-rule wire to the default width
# within a few tracks of each instance pin that it reaches (a pin taper), and
# this OpenROAD has no switch to stop it. The specification wants every clock
# net above the leaf drivers routed at twice minimum width or more. This
# metal-only ECO widens each tapered wire segment and each narrow patch of
# those nets on the routed database, where the kit's spacing rules allow it.
# The segment takes the net's non-default rule (centred), or a patch of
# minimum width on its free side makes the metal twice minimum width
# (one-sided), or a patch on one side at one end and on the other side at
# the other end (stepped), with bridges or a block of the net's metal where
# the widening would leave a notch to its own wiring, or the segment is cut
# short at an SRAM pin. widen_tapers.py makes the choice against the kit's Metal(n)
# rules on the shapes around each widening (floorplan and power grid
# description, section 12).
#
# The stage runs this twice. The first pass lists the widenings that would
# fit once a few signal wires moved (targets.txt, for trunk_clear.tcl); the
# second lays those nets' new wires in (WIDEN_SPLICE) and widens again. A
# segment that no choice can widen keeps its taper and is listed; the trunk
# width check then fails on it.
#
# Environment: WIDEN_DB_IN and WIDEN_DB_OUT (databases), WIDEN_DIR (work
# folder for the shape dump, the decisions and the report), WIDEN_DEF_OUT
# (a DEF of the result, if set), WIDEN_SPLICE (wires to lay in, if set),
# FLOW_HOME and PDK_ROOT (Liberty for the clock network walk).

source [file join [file dirname [info script]] clock_network.tcl]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(WIDEN_DB_IN)

set block [ord::get_db_block]
set tech  [$block getTech]
set work  $::env(WIDEN_DIR)
file mkdir $work

source [file join [file dirname [info script]] wire_edit.tcl]

# ----------------------------------------------------------------------------
# Signal wires routed again around the widenings (trunk_clear.tcl)
# ----------------------------------------------------------------------------
if {[info exists ::env(WIDEN_SPLICE)] && $::env(WIDEN_SPLICE) ne ""} {
  set spliced [splice_wires $block $::env(WIDEN_SPLICE)]
  set antenna_nets 0
  foreach name $spliced {
    incr antenna_nets [check_antennas -net $name]
  }
  utl::info FLW 899 "widen_tapers: [llength $spliced] signal nets spliced, $antenna_nets of them with antenna violations"
  if {$antenna_nets > 0} {
    utl::error FLW 900 "widen_tapers: spliced nets break the antenna rules"
  }
}

# ----------------------------------------------------------------------------
# Tapered segments of the trunk nets
# ----------------------------------------------------------------------------
set trunk {}
foreach clock {core_clk ring_clk} {
  foreach entry [lindex [clock_network::walk [get_nets $clock]] 0] {
    lassign $entry net kind
    if {$kind eq "trunk"} {
      lappend trunk [sta::sta_to_db_net $net]
    }
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 871 "widen_tapers: no clock trunk net found"
}

set candidates [open $work/candidates.txt w]
# The manufacturing grid, which every new edge keeps
puts $candidates "G [$tech getManufacturingGrid]"
set decoded [dict create]
set layers_used [dict create]
set count 0
set patches 0
set beyond_via 0
foreach net $trunk {
  set ndr  [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$ndr eq "NULL" || $wire eq "NULL"} {
    utl::warn FLW 872 "widen_tapers: [$net getName] has no rule or no wire"
    continue
  }
  set paths  [decode_wire $wire]
  set layers [path_layers $paths]
  dict set decoded [$net getName] [list $paths $layers]
  set index -1
  set coordinate_at [dict create]
  foreach path $paths layer $layers {
    incr index
    lassign $path start rule body
    # Patches of the path (RECT, relative to the last point), on any
    # routing layer from Metal2 up: minimum-area patches of the router are
    # minimum width
    set current_layer $layer
    if {[lindex $start 0] ne "P"} {
      set point [dict get $coordinate_at [lindex $start 1]]
    }
    set position -1
    foreach item $body {
      incr position
      switch [lindex $item 0] {
        pt - px {
          set point [lrange $item 2 3]
          dict set coordinate_at [lindex $item 1] $point
        }
        via - tvia {
          set via    [lindex $item 2]
          set bottom [$via getBottomLayer]
          set current_layer [expr {$current_layer eq $bottom ? [$via getTopLayer] : $bottom}]
          dict set coordinate_at [lindex $item 1] $point
        }
        rect {
          lassign [lrange $item 1 4] dx1 dy1 dx2 dy2
          lassign $point x y
          set box [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
          set rule_layer [$ndr getLayerRule $current_layer]
          if {[$current_layer getRoutingLevel] >= 2 && $rule_layer ne "NULL"} {
            set wide [$rule_layer getWidth]
            if {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) < $wide} {
              puts $candidates "R [$net getName] $index $position [$current_layer getName] [$current_layer getWidth] $wide $x $y $box"
              dict set layers_used [$current_layer getName] 1
              incr patches
            }
          }
        }
      }
    }
    if {$rule ne "NULL" || $layer eq "" || [$layer getRoutingLevel] < 2 || [$ndr getLayerRule $layer] eq "NULL"} {
      continue
    }
    # The points of the path, with their end extensions; a via ends the
    # path's run on this layer
    set points {}
    set after_via 0
    set via_seen 0
    foreach item $body {
      set kind [lindex $item 0]
      if {$kind in {via tvia}} {
        set via_seen 1
      } elseif {$via_seen && $kind in {pt px}} {
        set after_via 1
      } elseif {$kind eq "pt"} {
        lappend points [lindex $item 2] [lindex $item 3] [expr {[$layer getWidth] / 2}]
      } elseif {$kind eq "px"} {
        lappend points {*}[lrange $item 2 4]
      }
    }
    if {[llength $points] < 6} {
      continue
    }
    if {$after_via} {
      # The rule would widen the wire beyond the via too; such a path keeps
      # its taper and is counted
      incr beyond_via
      continue
    }
    set width [[$ndr getLayerRule $layer] getWidth]
    puts $candidates "C [$net getName] $index - [$layer getName] [$layer getWidth] $width $points"
    dict set layers_used [$layer getName] 1
    incr count
  }
}
close $candidates
utl::info FLW 873 "widen_tapers: [llength $trunk] trunk nets, $count tapered paths, $patches narrow patches, $beyond_via paths that go on beyond a via"

# ----------------------------------------------------------------------------
# Shapes around them
# ----------------------------------------------------------------------------
set shapes [open $work/shapes.txt w]
# Metal of a via on the layers concerned, at its position
proc via_shapes {out name via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $::layers_used [$layer getName]]} {
      puts $out "[$layer getName] $name [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
    }
  }
}
proc box_shape {out name box} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [expr {[catch {$box getBlockVia} block_via] ? [$box getVia] : $block_via}]
    }
    via_shapes $out $name $via $x $y
  } elseif {[dict exists $::layers_used [[$box getTechLayer] getName]]} {
    puts $out "[[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set path_itr   [odb::dbWirePathItr]
set path_item  [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      box_shape $shapes $name $box
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path_item]} {
    while {[$path_itr getNextShape $path_shape]} {
      box_shape $shapes $name [$path_shape cget -shape]
    }
  }
  # Minimum-area patches and the like, which the path iterator leaves out
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    if {[dict exists $layers_used [$layer getName]]} {
      puts $shapes "[$layer getName] $name $x0 $y0 $x1 $y1"
    }
  }
}
# Pins and obstructions of instances (the SRAMs) on these layers
set masters_with_shapes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![dict exists $masters_with_shapes $name]} {
    set found 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL" && [dict exists $layers_used [[$geometry getTechLayer] getName]]} {
            set found 1
          }
        }
      }
    }
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [dict exists $layers_used [[$obstruction getTechLayer] getName]]} {
        set found 1
      }
    }
    dict set masters_with_shapes $name $found
  }
  if {![dict get $masters_with_shapes $name]} {
    continue
  }
  # Pin shapes under the pin's net, obstructions as the instance's own
  set outline [$inst getBBox]
  set width   [$master getWidth]
  set height  [$master getHeight]
  set orient  [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 877 "widen_tapers: [$inst getName] has orientation $orient"
  }
  foreach iterm [$inst getITerms] {
    set net  [$iterm getNet]
    set name [expr {$net eq "NULL" ? "@[$inst getName]" : [$net getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne "NULL" && [dict exists $layers_used [$layer getName]]} {
        puts $shapes "[$layer getName] $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin"
      }
    }
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [dict exists $layers_used [$layer getName]]} {
      set x0 [$obstruction xMin]
      set y0 [$obstruction yMin]
      set x1 [$obstruction xMax]
      set y1 [$obstruction yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set rect [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] \
                     [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]]
      puts $shapes "[$layer getName] @[$inst getName] $rect"
    }
  }
}
# Port shapes, under their nets
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $layers_used [$layer getName]]} {
        puts $shapes "[$layer getName] [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin"
      }
    }
  }
}
close $shapes

# Nets that may not be routed again: supplies, non-default rules, trunks
set fixed [open $work/fixed.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
    puts $fixed [$net getName]
  }
}
foreach net $trunk {
  puts $fixed [$net getName]
}
close $fixed

# ----------------------------------------------------------------------------
# Decisions and edits
# ----------------------------------------------------------------------------
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
# The pass that lays in the moved wires is the last: it seeks no targets
set targets [expr {[info exists ::env(WIDEN_SPLICE)] && $::env(WIDEN_SPLICE) ne "" ? "-" : "$work/targets.txt"}]
if {[catch {exec $python [file join [file dirname [info script]] widen_tapers.py] \
              $work/candidates.txt $work/shapes.txt $work/fixed.txt $work/decisions.txt \
              $work/blockers.txt $targets \
              >@ stdout 2>@ stderr} message]} {
  utl::error FLW 874 "widen_tapers: widen_tapers.py failed: $message"
}

set decisions [dict create]
set file [open $work/decisions.txt]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  # Net names hold backslashes: split the line, don't read it as a list
  lassign [split $line " "] net index position choice
  dict lappend decisions $net [list $index $position $choice [lrange [split $line " "] 4 end]]
}
close $file

set tally [dict create inside 0 centred 0 plus 0 minus 0 stepped 0 cut 0 kept 0]
set cut_points 0
set patch_tally [dict create inside 0 centred 0 plus 0 minus 0 kept 0]
foreach net_name [dict keys $decisions] {
  set net    [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 876 "widen_tapers: no net $net_name"
  }
  set ndr    [$net getNonDefaultRule]
  lassign [dict get $decoded $net_name] paths layers
  set changed 0
  # Patches first, from the end of each path, since a patch's bridges and a
  # one-sided widening insert patches
  set patch_decisions [lsort -integer -decreasing -index 1 \
    [lsearch -all -inline -not -index 1 [dict get $decisions $net_name] -]]
  set ordered [concat $patch_decisions [lsearch -all -inline -index 1 [dict get $decisions $net_name] -]]
  foreach decision $ordered {
    lassign $decision index position choice rects
    set path  [lindex $paths $index]
    lassign $path start rule body
    if {$position ne "-"} {
      # A patch: the new deltas replace the old, its bridges follow it
      dict incr patch_tally $choice
      if {$choice in {kept inside}} {
        continue
      }
      set items {}
      foreach {dx0 dy0 dx1 dy1} $rects {
        lappend items [list rect $dx0 $dy0 $dx1 $dy1]
      }
      set body [lreplace $body $position $position {*}$items]
      lset path 2 $body
      lset paths $index $path
      set changed 1
      continue
    }
    dict incr tally $choice
    if {$choice in {kept inside}} {
      continue
    }
    set layer [lindex $layers $index]
    set half  [expr {[$layer getWidth] / 2}]
    set wide  [[$ndr getLayerRule $layer] getWidth]

    # The segment's points up to its via
    set points {}
    set last_item -1
    set item_position -1
    foreach item $body {
      incr item_position
      if {[lindex $item 0] in {pt px}} {
        lappend points [list [lindex $item 2] [lindex $item 3] [expr {[lindex $item 0] eq "px" ? [lindex $item 4] : $half}]]
        set last_item $item_position
      } elseif {[lindex $item 0] in {via tvia}} {
        break
      }
    }
    set items {}
    if {$choice eq "cut"} {
      # A new point splits the segment: the patch widens the part before it
      lassign [lindex $points end] x1 y1
      lassign $rects dx dy
      set rects [lrange $rects 2 end]
      set body [linsert $body $last_item [list pt cut[incr cut_points] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]]
      incr last_item
    } elseif {$choice eq "centred"} {
      set path [widen_path_centred $path $layer $ndr]
      lassign $path start rule body
    } elseif {$choice in {plus minus}} {
      # One straight segment: a patch beside it, relative to its last point
      lassign [lindex $points 0] x0 y0 e0
      lassign [lindex $points end] x1 y1 e1
      set grow [expr {$wide - 2 * $half}]
      if {$x0 == $x1} {
        set low  [expr {min($y0 - $e0, $y1 - $e1) - $y1}]
        set high [expr {max($y0 + $e0, $y1 + $e1) - $y1}]
        set patch [expr {$choice eq "plus" ? [list $half $low [expr {$half + $grow}] $high] \
                                            : [list [expr {-$half - $grow}] $low [expr {-$half}] $high]}]
      } else {
        set low  [expr {min($x0 - $e0, $x1 - $e1) - $x1}]
        set high [expr {max($x0 + $e0, $x1 + $e1) - $x1}]
        set patch [expr {$choice eq "plus" ? [list $low $half $high [expr {$half + $grow}]] \
                                            : [list $low [expr {-$half - $grow}] $high [expr {-$half}]]}]
      }
      lappend items [list rect {*}$patch]
    }
    # Bridges, blocks and the patches of a stepped widening, relative to the
    # same point
    foreach {dx0 dy0 dx1 dy1} $rects {
      lappend items [list rect $dx0 $dy0 $dx1 $dy1]
    }
    if {[llength $items] > 0} {
      set body [linsert $body [expr {$last_item + 1}] {*}$items]
    }
    lset path 2 $body
    lset paths $index $path
    set changed 1
  }
  if {$changed} {
    encode_wire [$net getWire] $paths
  }
}
utl::info FLW 875 [format "widen_tapers: paths %d inside wide metal, %d centred, %d one-sided, %d stepped, %d cut short, %d kept; patches %d inside wide metal, %d centred, %d one-sided, %d kept" \
  [dict get $tally inside] [dict get $tally centred] [expr {[dict get $tally plus] + [dict get $tally minus]}] \
  [dict get $tally stepped] [dict get $tally cut] [dict get $tally kept] [dict get $patch_tally inside] [dict get $patch_tally centred] \
  [expr {[dict get $patch_tally plus] + [dict get $patch_tally minus]}] [dict get $patch_tally kept]]

write_db $::env(WIDEN_DB_OUT)
if {[info exists ::env(WIDEN_DEF_OUT)] && $::env(WIDEN_DEF_OUT) ne ""} {
  write_def $::env(WIDEN_DEF_OUT)
}
