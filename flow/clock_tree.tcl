# ============================================================================
# clock_tree.tcl : clock trunks, regional taps and gate drivers
# ============================================================================

# Runs in PRE_CTS_TCL. The trunk, the tap drivers and the clock gate drivers
# are placed here, every core_clk sink moves onto the tap or gate driver of
# its region, and the tree builder then grows a tree below each tap and each
# clock gate only. post_cts.tcl balances the taps and gates afterwards.

namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]

  variable trunk_cell     sg13g2_buf_16
  variable repeater_pitch 500.0
  variable gate_fanout    8
  variable band_columns   8
  variable pin_tolerance  2.0
}

# ----------------------------------------------------------------------------
# Buffers and repeated wires
# ----------------------------------------------------------------------------
# A trunk buffer at (x, y) in microns, fed by input_net; returns its output net
proc clock_tree::buffer {name x y input_net} {
  variable block
  variable dbu
  variable trunk_cell

  set master [[ord::get_db] findMaster $trunk_cell]
  set inst   [odb::dbInst_create $block $master $name]
  set x_dbu  [expr {round($x * $dbu - [$master getWidth] / 2)}]
  set y_dbu  [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED

  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# Buffers every repeater pitch or less along an L-shaped path, horizontal
# leg first, the last one named name at the far end; returns its output net
proc clock_tree::wire {name input_net x0 y0 x1 y1} {
  variable repeater_pitch

  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $repeater_pitch)))}]
  set net    $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set step [expr {$length * $i / $count}]
    if {$step <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $step : -$step)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$step - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set buffer_name [expr {$i == $count ? $name : "${name}_repeater_$i"}]
    set net [clock_tree::buffer $buffer_name $x $y $net]
  }
  return $net
}

# The platform's clock wire estimate suits minimum-width leaf routing. The
# trunks run at double width on Metal3 to Metal5, where it overstates their
# resistance several times, so Metal4 stands for every clock net.
foreach corner $::env(CORNERS) {
  set_wire_rc -clock -layer Metal4 -corner $corner
}

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------
# SRAM columns west to east and rows south to north, from the macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set column_spans {}
set row_spans    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend column_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  lappend row_spans    [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set column_spans [lsort -real -unique -index 0 $column_spans]
set row_spans    [lsort -real -unique -index 0 $row_spans]
if {[llength $column_spans] != 4 || [llength $row_spans] != 4} {
  utl::error FLW 811 "Clock trunk expects four SRAM columns and four rows"
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# North band above R1, channel H23 between R3 and R2, channel H4 below R4
set band_y0 [lindex $row_spans 3 1]
set h23_y0  [lindex $row_spans 1 1]
set h23_y1  [lindex $row_spans 2 0]
set h4_y1   [lindex $row_spans 0 0]

set trunk_y [expr {($band_y0 + $core_y1) / 2}]
set h23_y   [expr {($h23_y0 + $h23_y1) / 2}]
set h4_y    [expr {($core_y0 + $h4_y1) / 2}]
set levels  [list h23 $h23_y h4 $h4_y]

# Vertical channels between the columns, each with an upper part beside R1
# and R2 and a lower part beside R3 and R4
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [list [lindex $column_spans $column 1] [lindex $column_spans [expr {$column + 1}] 0]]
}

set band_width [expr {($core_x1 - $core_x0) / $clock_tree::band_columns}]
set band_split [expr {($band_y0 + $core_y1) / 2}]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The placer puts a clock gate near the logic of its enable, up to 700 um
# from its registers. Each gate moves to the centroid of its registers,
# unless that falls on an SRAM, so that the tree below it stays short.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *lgcp* [$master getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set on_macro 0
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set on_macro 1
    }
  }
  if {!$on_macro} {
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
# Band sinks go to a grid of taps, channel sinks to the upper or lower tap
# of their channel, H23 and H4 sinks to the tap of their SRAM column. Clock
# gates are kept apart: they hang on the trunk beside their tap, so that the
# registers behind them are not a gate delay late.
proc clock_tree::is_gate {iterm} {
  return [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
}

set tolerance  $clock_tree::pin_tolerance
set tap_sinks  [dict create]
set tap_gates  [dict create]
foreach iterm [[$block findNet core_clk] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set channel -1
  foreach span $channels {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set channel [lsearch -exact $channels $span]
    }
  }
  set column 0
  foreach span $column_spans {
    if {$x >= [lindex $span 0] - $tolerance} {
      set column [lsearch -exact $column_spans $span]
    }
  }

  if {$y >= $band_y0 - $tolerance} {
    set band_column [expr {min($clock_tree::band_columns - 1, int(($x - $core_x0) / $band_width))}]
    set band_row    [expr {$y >= $band_split ? 1 : 0}]
    set tap "band_${band_column}_${band_row}"
  } elseif {$channel >= 0} {
    set tap [expr {$y >= $h23_y ? "channel_${channel}_upper" : "channel_${channel}_lower"}]
  } elseif {$y >= $h23_y0 - $tolerance && $y <= $h23_y1 + $tolerance} {
    set tap "h23_$column"
  } elseif {$y <= $h4_y1 + $tolerance} {
    set tap "h4_$column"
  } else {
    utl::error FLW 812 "Clock sink [[$iterm getInst] getName] at ($x, $y) lies in no tap region"
  }
  if {[clock_tree::is_gate $iterm]} {
    dict lappend tap_gates $tap [list $iterm $x $y]
  } else {
    dict lappend tap_sinks $tap [list $iterm $x $y]
  }
}

proc clock_tree::centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Tap drivers stand at the centroid of their sinks, vertical channel taps
# on the channel's centre line, H23 and H4 taps on the middle of H23 or H4
set tap_points [dict create]
foreach tap [lsort -unique [concat [dict keys $tap_sinks] [dict keys $tap_gates]]] {
  if {[dict exists $tap_sinks $tap]} {
    lassign [clock_tree::centroid [dict get $tap_sinks $tap]] x y
  } else {
    lassign [clock_tree::centroid [dict get $tap_gates $tap]] x y
  }
  if {[regexp {^channel_(\d)_} $tap -> channel]} {
    set x [expr {([lindex $channels $channel 0] + [lindex $channels $channel 1]) / 2}]
  } elseif {[string match h23_* $tap]} {
    set y $h23_y
  } elseif {[string match h4_* $tap]} {
    set y $h4_y
  }
  dict set tap_points $tap [list $x $y]
}

# ----------------------------------------------------------------------------
# Root, band trunk and express feeders
# ----------------------------------------------------------------------------
# From the root at the port, one wire drops to the centre of the trunk. The
# band trunk runs east and west from there with a node at every band column,
# and express feeders run straight to the heads of the outer channel drops.
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [lindex [$port_pin getBoxes] 0]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y   [expr {$core_y1 - 5.0}]

set root_net   [clock_tree::buffer clock_root $root_x $root_y [$block findNet core_clk]]
set centre_net [clock_tree::wire clock_trunk_centre $root_net $root_x $root_y $root_x $trunk_y]

set band_nodes [dict create]
for {set band_column 0} {$band_column < $clock_tree::band_columns} {incr band_column} {
  dict set band_nodes $band_column [expr {$core_x0 + ($band_column + 0.5) * $band_width}]
}
set node_nets [dict create]
foreach direction {west east} {
  set net $centre_net
  set x   $root_x
  set columns [dict keys $band_nodes]
  if {$direction eq "west"} {
    set columns [lreverse $columns]
  }
  foreach band_column $columns {
    set node_x [dict get $band_nodes $band_column]
    if {($direction eq "west") != ($node_x < $root_x)} {
      continue
    }
    set net [clock_tree::wire clock_trunk_$band_column $net $x $trunk_y $node_x $trunk_y]
    set x   $node_x
    dict set node_nets $band_column $net
  }
}

# ----------------------------------------------------------------------------
# Drops down the channels
# ----------------------------------------------------------------------------
# Each channel drop runs from the trunk to H23 and on to H4. Channel taps
# hang on the nearest drop buffer, H23 and H4 taps on the level node of the
# nearest channel.
set feeds [dict create]
set drop_depth [dict create 0 -1 1 -1 2 -1]
dict for {tap point} $tap_points {
  if {[regexp {^band_(\d+)_} $tap -> band_column]} {
    dict set feeds $tap [list trunk $band_column]
  } elseif {[regexp {^channel_(\d)_} $tap -> channel]} {
    dict set feeds $tap [list channel $channel]
    set level [expr {[string match *_upper $tap] ? 0 : 1}]
    dict set drop_depth $channel [expr {max([dict get $drop_depth $channel], $level)}]
  } else {
    regexp {^(h23|h4)_} $tap -> level
    set nearest 0
    foreach span $channels {
      set centre_line [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
      set best_line   [expr {([lindex $channels $nearest 0] + [lindex $channels $nearest 1]) / 2}]
      if {abs($centre_line - [lindex $point 0]) < abs($best_line - [lindex $point 0])} {
        set nearest [lsearch -exact $channels $span]
      }
    }
    dict set feeds $tap [list level $nearest $level]
    set depth [expr {[lsearch -exact $levels $level] / 2}]
    dict set drop_depth $nearest [expr {max([dict get $drop_depth $nearest], $depth)}]
  }
}

set drop_buffers [dict create]
set level_nets   [dict create]
for {set channel 0} {$channel < 3} {incr channel} {
  set depth [dict get $drop_depth $channel]
  if {$depth < 0} {
    continue
  }
  set x [expr {([lindex $channels $channel 0] + [lindex $channels $channel 1]) / 2}]
  if {abs($x - $root_x) < $clock_tree::repeater_pitch / 10} {
    set net $centre_net
  } else {
    set net [clock_tree::wire clock_express_$channel $centre_net $root_x $trunk_y $x $trunk_y]
  }
  set y $trunk_y
  for {set level 0} {$level <= $depth} {incr level} {
    set name    [lindex $levels [expr {2 * $level}]]
    set level_y [lindex $levels [expr {2 * $level + 1}]]
    set net [clock_tree::wire clock_drop_${channel}_$name $net $x $y $x $level_y]
    dict set level_nets "$channel $name" $net
    set y $level_y
  }
  foreach inst [$block getInsts] {
    if {[string match clock_drop_${channel}_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend drop_buffers $channel [list [[$inst findITerm X] getNet] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Taps and gate drivers
# ----------------------------------------------------------------------------
# A gate driver feeds up to gate_fanout clock gates of a region from the
# same trunk net as the region's tap
proc clock_tree::gate_drivers {name feed_net x0 y0 gates} {
  variable gate_fanout
  set gates [lsort -real -index 1 $gates]
  set group 0
  for {set first 0} {$first < [llength $gates]} {incr first $gate_fanout} {
    set chunk [lrange $gates $first [expr {$first + $gate_fanout - 1}]]
    lassign [clock_tree::centroid $chunk] x y
    set net [clock_tree::wire clock_gates_${name}_$group $feed_net $x0 $y0 $x $y]
    foreach gate $chunk {
      [lindex $gate 0] disconnect
      [lindex $gate 0] connect $net
    }
    incr group
  }
}

set tree_nets {}
dict for {tap point} $tap_points {
  lassign $point x y
  set feed [dict get $feeds $tap]
  switch [lindex $feed 0] {
    trunk {
      set feed_net [dict get $node_nets [lindex $feed 1]]
      set feed_x   [dict get $band_nodes [lindex $feed 1]]
      set feed_y   $trunk_y
    }
    channel {
      set best {}
      foreach entry [dict get $drop_buffers [lindex $feed 1]] {
        if {$best eq "" || abs([lindex $entry 1] - $y) < abs([lindex $best 1] - $y)} {
          set best $entry
        }
      }
      lassign $best feed_net feed_y
      set feed_x $x
    }
    level {
      set feed_net [dict get $level_nets "[lindex $feed 1] [lindex $feed 2]"]
      set feed_x   [expr {([lindex $channels [lindex $feed 1] 0] + [lindex $channels [lindex $feed 1] 1]) / 2}]
      set feed_y   $y
    }
  }

  set sinks {}
  if {[dict exists $tap_sinks $tap]} {
    set sinks   [dict get $tap_sinks $tap]
    set tap_net [clock_tree::wire clock_tap_$tap $feed_net $feed_x $feed_y $x $y]
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
  }
  set gates {}
  if {[dict exists $tap_gates $tap]} {
    set gates [dict get $tap_gates $tap]
    clock_tree::gate_drivers $tap $feed_net $feed_x $feed_y $gates
  }
  utl::info FLW 813 "Clock tap $tap drives [llength $sinks] sinks and [llength $gates] clock gates from ([format %.1f $x], [format %.1f $y])"
}

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------
# A root at the port and one tap at the centroid of the ring registers, with
# the ring clock gates on gate drivers beside it
set ring_net   [$block findNet ring_clk]
set ring_pin   [lindex [[$block findBTerm ring_clk] getBPins] 0]
set ring_box   [lindex [$ring_pin getBoxes] 0]
set ring_x     [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu}]
set ring_sinks {}
set ring_gates {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box   [$iterm getBBox]
  set entry [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[clock_tree::is_gate $iterm]} {
    lappend ring_gates $entry
  } else {
    lappend ring_sinks $entry
  }
}
set ring_root [clock_tree::buffer clock_ring_root $ring_x $root_y $ring_net]
lassign [clock_tree::centroid $ring_sinks] x y
set ring_tap  [clock_tree::wire clock_tap_ring $ring_root $ring_x $root_y $x $y]
foreach sink $ring_sinks {
  [lindex $sink 0] disconnect
  [lindex $sink 0] connect $ring_tap
}
lappend tree_nets [$ring_tap getName]
clock_tree::gate_drivers ring [[[$block findInst clock_tap_ring] findITerm A] getNet] $x $y $ring_gates
utl::info FLW 813 "Clock tap ring drives [llength $ring_sinks] sinks and [llength $ring_gates] clock gates from ([format %.1f $x], [format %.1f $y])"

global_connect

# ----------------------------------------------------------------------------
# Tree builder settings
# ----------------------------------------------------------------------------
# Trees grow below every tap and clock gate. The builder is given each gate
# output itself, because it does not look through gates below the nets that
# it is given. Without insertion delay the SRAM clock pins join the trees
# of the registers beside them. The width rule is assigned after the tree.
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set cts_arguments [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tree_nets " "]]
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend cts_arguments -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  lappend cts_arguments -buf_list $::env(CTS_BUF_LIST)
}
set ::env(CTS_ARGS) $cts_arguments
