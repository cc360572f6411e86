# ============================================================================
# wire_edit.tcl : decode and encode routed wires of the database
# ============================================================================

# Used by widen_tapers.tcl, trunk_clear.tcl, sram_leaves.tcl and
# route_held.tcl.

# ----------------------------------------------------------------------------
# Wire decoding
# ----------------------------------------------------------------------------
# A wire as a list of paths, each {start rule body}: start is {P layer type},
# {J junction type}, {S junction layer type} or {V junction layer type}; body
# holds {pt id x y}, {px id x y ext}, {via id via}, {tvia id via},
# {rect dx1 dy1 dx2 dy2}, {iterm term} and {bterm term}.
proc decode_wire {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set paths {}
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set item {}
    switch $op {
      0  { lappend paths [list [list P [$dec getLayer] [$dec getWireType]] NULL {}] ; continue }
      1  { lappend paths [list [list J [$dec getJunctionValue] [$dec getWireType]] NULL {}] ; continue }
      2  { lappend paths [list [list S [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]] NULL {}] ; continue }
      3  { lappend paths [list [list V [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]] NULL {}] ; continue }
      4  { set item [list pt [$dec getJunctionId] {*}[$dec getPoint]] }
      5  { set item [list px [$dec getJunctionId] {*}[$dec getPoint_ext]] }
      6  { set item [list via [$dec getJunctionId] [$dec getVia]] }
      7  { set item [list tvia [$dec getJunctionId] [$dec getTechVia]] }
      8  {
        # The Tcl binding of getRect returns nothing: read the raw operands
        set id [$dec getJunctionId]
        set item [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
                    [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      }
      9  { set item [list iterm [$dec getITerm]] }
      10 { set item [list bterm [$dec getBTerm]] }
      11 {
        set last [expr {[llength $paths] - 1}]
        lset paths $last 1 [$dec getRule]
        continue
      }
      default { utl::error FLW 870 "widen_tapers: unknown wire opcode $op" }
    }
    set last [expr {[llength $paths] - 1}]
    set path [lindex $paths $last]
    lset path 2 [concat [lindex $path 2] [list $item]]
    lset paths $last $path
  }
  return $paths
}

proc encode_wire {wire paths} {
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set junctions [dict create]
  foreach path $paths {
    lassign $path start rule body
    set args {}
    switch [lindex $start 0] {
      P { set command newPath;            set args [lrange $start 1 2] }
      J { set command newPath;            set args [list [dict get $junctions [lindex $start 1]] [lindex $start 2]] }
      S { set command newPathShort;       set args [list [dict get $junctions [lindex $start 1]] {*}[lrange $start 2 3]] }
      V { set command newPathVirtualWire; set args [list [dict get $junctions [lindex $start 1]] {*}[lrange $start 2 3]] }
    }
    if {$rule ne "NULL"} {
      lappend args $rule
    }
    $enc $command {*}$args
    foreach item $body {
      switch [lindex $item 0] {
        pt    { dict set junctions [lindex $item 1] [$enc addPoint [lindex $item 2] [lindex $item 3]] }
        px    { dict set junctions [lindex $item 1] [$enc addPoint {*}[lrange $item 2 4]] }
        via   { dict set junctions [lindex $item 1] [$enc addVia [lindex $item 2]] }
        tvia  { dict set junctions [lindex $item 1] [$enc addTechVia [lindex $item 2]] }
        rect  { $enc addRect {*}[lrange $item 1 4] }
        iterm { $enc addITerm [lindex $item 1] }
        bterm { $enc addBTerm [lindex $item 1] }
      }
    }
  }
  $enc end
}

# Layer at the start of each path: its own, or the layer at its junction;
# a via moves the path to the via's other layer
proc path_layers {paths} {
  set at_junction [dict create]
  set layers {}
  foreach path $paths {
    lassign $path start rule body
    switch [lindex $start 0] {
      P       { set layer [lindex $start 1] }
      J       { set layer [dict get $at_junction [lindex $start 1]] }
      default { set layer [lindex $start 2] }
    }
    lappend layers $layer
    foreach item $body {
      switch [lindex $item 0] {
        pt - px {
          dict set at_junction [lindex $item 1] $layer
        }
        via - tvia {
          set via    [lindex $item 2]
          set bottom [$via getBottomLayer]
          set layer  [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
          dict set at_junction [lindex $item 1] $layer
        }
      }
    }
  }
  return $layers
}

# A path at its rule's width: each point keeps the end extension it had
# (the layer's half width where it had none)
proc widen_path_centred {path layer ndr} {
  lassign $path start rule body
  set half [expr {[$layer getWidth] / 2}]
  lset path 1 [$ndr getLayerRule $layer]
  set new_body {}
  foreach item $body {
    if {[lindex $item 0] eq "pt"} {
      set item [list px [lindex $item 1] [lindex $item 2] [lindex $item 3] $half]
    }
    lappend new_body $item
  }
  lset path 2 $new_body
  return $path
}

# Patches of a wire (RECT, relative to the last point, on the layer that the
# path has there), each as {layer x0 y0 x1 y1}: the path iterator leaves
# them out
proc wire_patches {wire} {
  set patches {}
  set paths  [decode_wire $wire]
  set layers [path_layers $paths]
  set coordinate_at [dict create]
  foreach path $paths layer $layers {
    lassign $path start rule body
    if {[lindex $start 0] ne "P"} {
      set point [dict get $coordinate_at [lindex $start 1]]
    }
    foreach item $body {
      switch [lindex $item 0] {
        pt - px {
          set point [lrange $item 2 3]
          dict set coordinate_at [lindex $item 1] $point
        }
        via - tvia {
          set via    [lindex $item 2]
          set bottom [$via getBottomLayer]
          set layer  [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
          dict set coordinate_at [lindex $item 1] $point
        }
        rect {
          lassign [lrange $item 1 4] dx1 dy1 dx2 dy2
          lassign $point x y
          lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                                       [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        }
      }
    }
  }
  return $patches
}

# ----------------------------------------------------------------------------
# Wires by name
# ----------------------------------------------------------------------------
# A decoded wire with its layers, vias, pins, ports and non-default rules
# named, so that it can be written to a file and laid into another database
# of the same design.
proc wire_to_names {paths} {
  set named {}
  foreach path $paths {
    lassign $path start rule body
    if {$rule ne "NULL"} {
      set rule [[$rule getNonDefaultRule] getName]
    }
    switch [lindex $start 0] {
      P       { lset start 1 [[lindex $start 1] getName] }
      S - V   { lset start 2 [[lindex $start 2] getName] }
    }
    set new_body {}
    foreach item $body {
      switch [lindex $item 0] {
        via - tvia { lset item 2 [[lindex $item 2] getName] }
        iterm {
          set iterm [lindex $item 1]
          set item [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        bterm { set item [list bterm [[lindex $item 1] getName]] }
      }
      lappend new_body $item
    }
    lappend named [list $start $rule $new_body]
  }
  return $named
}

proc wire_from_names {block named} {
  set tech  [$block getTech]
  set paths {}
  foreach path $named {
    lassign $path start rule body
    switch [lindex $start 0] {
      P       { lset start 1 [named_layer $tech [lindex $start 1]] }
      S - V   { lset start 2 [named_layer $tech [lindex $start 2]] }
    }
    set new_body {}
    foreach item $body {
      switch [lindex $item 0] {
        via {
          set via [$block findVia [lindex $item 2]]
          if {$via eq "NULL"} {
            utl::error FLW 891 "wire_from_names: no via [lindex $item 2]"
          }
          lset item 2 $via
        }
        tvia {
          set via [$tech findVia [lindex $item 2]]
          if {$via eq "NULL"} {
            utl::error FLW 892 "wire_from_names: no technology via [lindex $item 2]"
          }
          lset item 2 $via
        }
        iterm {
          set inst [$block findInst [lindex $item 1]]
          if {$inst eq "NULL" || [$inst findITerm [lindex $item 2]] eq "NULL"} {
            utl::error FLW 893 "wire_from_names: no pin [lindex $item 1]/[lindex $item 2]"
          }
          set item [list iterm [$inst findITerm [lindex $item 2]]]
        }
        bterm {
          set bterm [$block findBTerm [lindex $item 1]]
          if {$bterm eq "NULL"} {
            utl::error FLW 894 "wire_from_names: no port [lindex $item 1]"
          }
          set item [list bterm $bterm]
        }
      }
      lappend new_body $item
    }
    lappend paths [list $start $rule $new_body]
  }

  # A rule applies per layer: find each path's layer first
  set layers [path_layers [lmap path $paths {lreplace $path 1 1 NULL}]]
  set index 0
  foreach path $paths layer $layers {
    set rule [lindex $path 1]
    if {$rule ne "NULL"} {
      set ndr [$block findNonDefaultRule $rule]
      if {$ndr eq "NULL" || [$ndr getLayerRule $layer] eq "NULL"} {
        utl::error FLW 889 "wire_from_names: no non-default rule $rule on [$layer getName]"
      }
      lset paths $index 1 [$ndr getLayerRule $layer]
    }
    incr index
  }
  return $paths
}

proc named_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 895 "wire_from_names: no layer $name"
  }
  return $layer
}

# A block via's metal and cuts, {layer x0 y0 x1 y1} each
proc via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Routing a few nets of a routed design
# ----------------------------------------------------------------------------
# On a routed database the detailed router takes up every net again, so a
# session that routes only a few nets turns every other net's wire into
# special wiring first, which the routers keep and route around. moving is a
# dict of the nets to route, by name. Returns {nets shapes} held.
proc hold_other_nets {block moving} {
  set path_itr   [odb::dbWirePathItr]
  set path_item  [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held  0
  set boxes 0
  foreach net [$block getNets] {
    if {[dict exists $moving [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $path_itr begin $wire
      while {[$path_itr getNextPath $path_item]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set box  [$shape getBox]
            set bbox [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr boxes
        }
      }
      foreach patch [wire_patches $wire] {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    if {![$net isSpecial]} {
      $net setSpecial
      incr held
    }
  }
  return [list $held $boxes]
}

# The wires of the routed nets by name, with the block vias they use, one
# line each; returns the number of block vias
proc write_named_wires {path moving} {
  set out   [open $path w]
  set vias  [dict create]
  set wires {}
  dict for {name net} $moving {
    set paths [decode_wire [$net getWire]]
    foreach wire_path $paths {
      foreach item [lindex $wire_path 2] {
        if {[lindex $item 0] eq "via"} {
          set via [lindex $item 2]
          dict set vias [$via getName] [via_boxes $via]
        }
      }
    }
    lappend wires [list net $name [wire_to_names $paths]]
  }
  dict for {name boxes} $vias {
    puts $out [list via $name $boxes]
  }
  foreach wire $wires {
    puts $out $wire
  }
  close $out
  return [dict size $vias]
}

# Lays the wires that write_named_wires wrote into the block, each in place
# of the net's wire; returns the names of the nets
proc splice_wires {block path} {
  set tech    [$block getTech]
  set spliced {}
  set file    [open $path]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      via {
        lassign $line kind name boxes
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $name]
          foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $via [named_layer $tech $layer] $x0 $y0 $x1 $y1
          }
        } elseif {[via_boxes $via] ne $boxes} {
          utl::error FLW 896 "splice_wires: via $name differs from the database's"
        }
      }
      net {
        lassign $line kind name named
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 897 "splice_wires: no net $name to splice"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        encode_wire [odb::dbWire_create $net] [wire_from_names $block $named]
        lappend spliced $name
      }
      default {
        utl::error FLW 898 "splice_wires: cannot parse '[string range $line 0 80]' in $path"
      }
    }
  }
  close $file
  return $spliced
}
