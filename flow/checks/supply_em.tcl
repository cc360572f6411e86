# ============================================================================
# supply_em.tcl : supply electromigration of the routed block
# ============================================================================

# A case of tests/cases keeps its reports apart from the check's own
set case_script ""
if {[info exists ::env(SUPPLY_EM_CASE)]} {
  set case_script $::env(SUPPLY_EM_CASE)
}
set report_dir   $::env(REPORTS_DIR)
set stem         [expr {$case_script eq "" ? "supply_em" : "supply_em_[file rootname [file tail $case_script]]"}]

# A hand-off report of views-supply: static IR drop (kind ir) or supply
# electromigration (kind em)
set handoff_report ""
set handoff_kind   ""
if {[info exists ::env(SUPPLY_EM_REPORT)] && $::env(SUPPLY_EM_REPORT) ne ""} {
  set handoff_report $::env(SUPPLY_EM_REPORT)
  set handoff_kind   [expr {[info exists ::env(SUPPLY_EM_REPORT_KIND)] ? $::env(SUPPLY_EM_REPORT_KIND) : ""}]
  if {$handoff_kind ni {ir em}} {
    utl::error FLW 841 "SUPPLY_EM_REPORT_KIND must be ir or em, not '$handoff_kind'"
  }
  set stem handoff_$handoff_kind
  file delete -force $handoff_report
}
set summary_file $report_dir/$stem.txt
file delete -force $summary_file

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {![info exists ::env(SUPPLY_EM_DB)] || ![file exists $::env(SUPPLY_EM_DB)]} {
  utl::error FLW 830 "no routed database in SUPPLY_EM_DB"
}

# Typical corner, the one the workload power is given at
foreach library $::env(TYP_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SUPPLY_EM_DB)

# Functional mode, with scan enable held at 0 as in operation
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built  1
read_sdc [file join [file dirname [info script]] .. .. constraints stch_func.sdc]
set_propagated_clock [all_clocks]

if {[info exists ::env(SUPPLY_EM_SPEF)] && $::env(SUPPLY_EM_SPEF) ne ""} {
  read_spef $::env(SUPPLY_EM_SPEF)
} else {
  puts "No SPEF given, wire loads from placement estimates"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Supply, load factor over the peak workload and share of the DC limit
set supply_v     1.2
set load_factor  1.25
set limit_share  50.0
set power_factor 1.0

# Static IR drop is reported at the peak power itself
if {$handoff_kind eq "ir"} {
  set load_factor 1.0
}

# A case may change the design or the figures above
if {$case_script ne ""} {
  puts "Test case $case_script"
  source $case_script
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The peak load is the testbench's full-occupancy run. The power of each
# instance in that run, simulated on the final netlist with its extracted
# parasitics, is read from the per-instance table of the sign-off run's power
# check (SUPPLY_EM_POWER) and raised by the load factor.
if {![info exists ::env(SUPPLY_EM_POWER)] || ![file exists $::env(SUPPLY_EM_POWER)]} {
  utl::error FLW 831 "no per-instance workload power in SUPPLY_EM_POWER"
}
set workload [dict create]
set stream [open $::env(SUPPLY_EM_POWER)]
gets $stream header
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  utl::error FLW 831 "unexpected header in $::env(SUPPLY_EM_POWER): $header"
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    utl::error FLW 831 "unparsed line in $::env(SUPPLY_EM_POWER): $line"
  }
  dict set workload [lindex $fields 0] [expr {[lindex $fields 5] * $power_factor}]
}
close $stream

# OpenSTA's own power of each instance, which PDNSim starts from
set_power_activity -input -activity 0.1
set scene       [sta::cmd_scene]
set loads       {}
set sram_w      0.0
set logic_w     0.0
set sram_count  0
set logic_count 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set sta_w [lindex [sta::instance_power $cell $scene] 3]
  if {![dict exists $workload $name]} {
    if {$sta_w > 0.0} {
      utl::error FLW 831 "$name draws power but is not in the workload table"
    }
    continue
  }
  set power_w [dict get $workload $name]
  dict unset workload $name
  set sram [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  lappend loads [list $inst $sta_w $power_w]
  if {$power_w > 0.0} {
    set drawing([$inst getName]) 1
  }
  if {$sram} {
    set sram_w [expr {$sram_w + $power_w}]
    incr sram_count
  } else {
    set logic_w [expr {$logic_w + $power_w}]
    incr logic_count
  }
}
if {[dict size $workload] > 0} {
  utl::error FLW 831 "[dict size $workload] instances of the workload table are not in the database, first [lindex [dict keys $workload] 0]"
}
if {$sram_w <= 0.0 || $logic_w <= 0.0} {
  utl::error FLW 831 "the workload gives no power for the SRAMs or the logic"
}
set peak_w [expr {$sram_w + $logic_w}]
set load_w [expr {$load_factor * $peak_w}]

puts [format "Workload power at typical corner, raised by %.2f" $load_factor]
puts [format "  %-8s %9s %12s %12s" group instances "workload mW" "applied mW"]
puts [format "  %-8s %9d %12.1f %12.1f" SRAM $sram_count [expr {$sram_w * 1e3}] [expr {$load_factor * $sram_w * 1e3}]]
puts [format "  %-8s %9d %12.1f %12.1f" logic $logic_count [expr {$logic_w * 1e3}] [expr {$load_factor * $logic_w * 1e3}]]
puts [format "  %-8s %9d %12.1f %12.1f" total [expr {$sram_count + $logic_count}] [expr {$peak_w * 1e3}] [expr {$load_w * 1e3}]]

# PDNSim adds a power given by set_pdnsim_inst_power to the OpenSTA power of
# the instance instead of replacing it, so each instance is given only the
# difference. The total power in PDNSim's report then counts the differences
# alone, and the pin currents below confirm the real total.
set stream [open $report_dir/${stem}_power.csv w]
puts $stream "instance,master,opensta_mw,applied_mw"
foreach load $loads {
  lassign $load inst sta_w power_w
  set applied_w [expr {$load_factor * $power_w}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$applied_w - $sta_w}]
  puts $stream [format "%s,%s,%.6f,%.6f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$sta_w * 1e3}] [expr {$applied_w * 1e3}]]
}
close $stream

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------
# The database holds the platform's correlated wire resistances (2 ohm a via
# cut against the LEF's 20), so the technology LEF's own sheet and cut
# resistances are set again here, in the Liberty units that set_layer_rc
# takes once a library is read.
set stream [open $::env(TECH_LEF)]
set layer_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    continue
  }
  if {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> sheet]} {
    set lef_resistance($layer_name) $sheet
    set ohm_per_meter [expr {$sheet / ([$layer getWidth] / double($dbu) * 1e-6)}]
    set_layer_rc -layer $layer_name \
      -resistance [sta::resistance_sta_ui [expr {$ohm_per_meter * [sta::distance_ui_sta 1.0]}]]
  } elseif {[$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> cut]} {
    set lef_resistance($layer_name) $cut
    set_layer_rc -via $layer_name -resistance [sta::resistance_sta_ui $cut]
  }
}
close $stream
set_debug_level PSM resistance 1

# ----------------------------------------------------------------------------
# DC limits
# ----------------------------------------------------------------------------
# DCCURRENTDENSITY AVERAGE in mA per um of width on a routing layer and in mA
# per cut on a cut layer. Read per um2 of cut area, as the LEF standard
# defines a cut layer's value, a Via1 cut would be allowed 0.014 mA, less than
# some single cells draw. The LEF gives one value a layer. A WIDTH or CUTAREA
# table would need its own reading, so it stops the check.
set stream [open $::env(TECH_LEF)]
set layer_name ""
while {[gets $stream line] >= 0} {
  regsub {#.*} $line "" line
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    continue
  }
  if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set dc_limit($layer_name) $value
  } elseif {[regexp {DCCURRENTDENSITY} $line]} {
    utl::error FLW 832 "DC limit of $layer_name not read: $line"
  }
}
close $stream
puts "DC limits of the technology LEF, mA/um or mA a cut:"
foreach layer [$tech getLayers] {
  if {[info exists dc_limit([$layer getName])]} {
    puts [format "  %-10s %6.2f" [$layer getName] $dc_limit([$layer getName])]
  }
}

# PDNSim merges the nodes of a shape that lie within half its node pitch,
# min(10 um, 10 tracks), of a kept node, and a kept node can be merged once
# more, so the nodes of a via can lie up to one node pitch from its cuts
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set node_reach([$layer getName]) [expr {min(10 * $dbu, 10 * [$layer getPitch])}]
  }
}

# ----------------------------------------------------------------------------
# Metal and via lookup
# ----------------------------------------------------------------------------
# Rectangles of a rail by layer, in tiles of this size (dbu). Current in a
# strap, rail or pin runs along it, so a rectangle's narrow side is its width,
# and a segment takes the widest rectangle under it, narrowest along its length.
set tile [expr {20 * $dbu}]

proc add_rectangle {collection layer_name x0 y0 x1 y1} {
  global tile
  upvar #0 $collection rectangles
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      lappend rectangles($layer_name,$tx,$ty) [list $x0 $y0 $x1 $y1]
    }
  }
}

proc segment_width {layer_name x0 y0 x1 y1} {
  global tile wiring
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  set spans  {}
  set points {0.0 1.0}
  for {set tx [expr {min($x0, $x1) / $tile}]} {$tx <= max($x0, $x1) / $tile} {incr tx} {
    for {set ty [expr {min($y0, $y1) / $tile}]} {$ty <= max($y0, $y1) / $tile} {incr ty} {
      if {![info exists wiring($layer_name,$tx,$ty)]} {
        continue
      }
      foreach rectangle $wiring($layer_name,$tx,$ty) {
        lassign $rectangle left bottom right top
        set enter 0.0
        set leave 1.0
        foreach {delta start low high} [list $dx $x0 $left $right $dy $y0 $bottom $top] {
          if {$delta == 0.0} {
            if {$start < $low || $start > $high} {
              set leave -1.0
            }
          } else {
            set t0 [expr {($low - $start) / $delta}]
            set t1 [expr {($high - $start) / $delta}]
            set enter [expr {max($enter, min($t0, $t1))}]
            set leave [expr {min($leave, max($t0, $t1))}]
          }
        }
        if {$enter <= $leave} {
          lappend spans [list $enter $leave [expr {min($right - $left, $top - $bottom)}]]
          lappend points $enter $leave
        }
      }
    }
  }
  set points [lsort -real -unique $points]
  set width  ""
  foreach t0 [lrange $points 0 end-1] t1 [lrange $points 1 end] {
    set middle [expr {($t0 + $t1) / 2.0}]
    set widest 0
    foreach span $spans {
      lassign $span enter leave across
      if {$enter <= $middle && $middle <= $leave} {
        set widest [expr {max($widest, $across)}]
      }
    }
    if {$widest == 0} {
      return ""
    }
    set width [expr {$width eq "" ? $widest : min($width, $widest)}]
  }
  return $width
}

# Signs of the pin coordinates by orientation
set mirror [dict create R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}]

# A point in a cell pin and outside the wiring is moved into the nearest
# wiring rectangle within the reach of a cell row. PDNSim merges the pins of
# cells into their rail and routes rail current through nodes in the pins'
# fingers, while the current runs in the rail. The pins themselves belong to
# the cell library.
set pin_reach [expr {4 * $dbu}]

proc onto_wiring {layer_name x y} {
  global tile wiring cell_pins pin_reach
  set tx [expr {$x / $tile}]
  set ty [expr {$y / $tile}]
  set in_pin 0
  if {[info exists cell_pins($layer_name,$tx,$ty)]} {
    foreach rectangle $cell_pins($layer_name,$tx,$ty) {
      lassign $rectangle left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set in_pin 1
        break
      }
    }
  }
  if {!$in_pin} {
    return ""
  }
  set nearest ""
  set distance $pin_reach
  for {set i [expr {$tx - 1}]} {$i <= $tx + 1} {incr i} {
    for {set j [expr {$ty - 1}]} {$j <= $ty + 1} {incr j} {
      if {![info exists wiring($layer_name,$i,$j)]} {
        continue
      }
      foreach rectangle $wiring($layer_name,$i,$j) {
        lassign $rectangle left bottom right top
        set inside_x [expr {min(max($x, $left), $right)}]
        set inside_y [expr {min(max($y, $bottom), $top)}]
        set gap [expr {max(abs($x - $inside_x), abs($y - $inside_y))}]
        if {$gap <= $distance} {
          set distance $gap
          set nearest [list $inside_x $inside_y]
        }
      }
    }
  }
  return $nearest
}

# Master pin shapes by master and pin, in the master's own coordinates
proc pin_shapes {mterm} {
  global master_shapes
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists master_shapes($key)]} {
    set master_shapes($key) {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend master_shapes($key) [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $master_shapes($key)
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. supply_sources.tcl]
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set summary [open $summary_file.partial w]
puts $summary [format "Supply electromigration at %.1f mW, %.2f times a peak of %.1f mW (SRAM %.1f mW, logic %.1f mW)" \
  [expr {$load_w * 1e3}] $load_factor [expr {$peak_w * 1e3}] [expr {$sram_w * 1e3}] [expr {$logic_w * 1e3}]]
puts $summary "Workload power: [file normalize $::env(SUPPLY_EM_POWER)]"
puts $summary "Limit: $limit_share% of the DC limits of [file tail $::env(TECH_LEF)]"

set over       {}
set unresolved {}
set handoff_rails {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Sources where the chip meets the pins, at the die edge
  set sources $report_dir/${stem}_${net_name}.vsrc
  set stream  [open $sources w]
  set taps    {}
  foreach source [edge_sources $block $net_name] {
    lassign $source x y size
    puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply_v : 0.0}]]
    lappend taps [list $x $y [expr {$size / 2.0}]]
  }
  close $stream
  if {[llength $taps] != 5} {
    utl::error FLW 833 "$net_name has [llength $taps] pins, expected 5"
  }

  set currents $report_dir/${stem}_${net_name}.current.csv
  set voltages $report_dir/${stem}_${net_name}.voltage.csv
  file delete -force $currents $voltages
  set options [list -net $net_name -vsrc $sources -enable_em -em_outfile $currents]
  if {$handoff_kind eq "ir"} {
    lappend options -voltage_file $voltages
  }
  tee -variable result -quiet [list analyze_power_grid {*}$options]
  puts $result
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $result -> worst_v]
      || ![regexp {Number of resistors:\s*(\d+)} $result -> resistors]} {
    utl::error FLW 834 "no IR or EM result in the report of $net_name"
  }
  if {![file exists $currents]} {
    utl::error FLW 834 "no current file from the analysis of $net_name"
  }

  # PDNSim's resistances must be the LEF's
  set checked 0
  foreach {-> layer_name value} [regexp -all -inline -line {^\s+(\S+): (\S+) Ohm per (?:square|cut)$} $result] {
    if {[info exists lef_resistance($layer_name)]} {
      if {abs($value - $lef_resistance($layer_name)) > 1e-3 * $lef_resistance($layer_name)} {
        utl::error FLW 835 "$layer_name solved at $value ohm, the LEF gives $lef_resistance($layer_name)"
      }
      incr checked
    }
  }
  if {$checked == 0} {
    utl::error FLW 835 "no layer resistance in the report of $net_name"
  }

  # Wiring of the rail: special wires, via metal, supply pins and SRAM supply
  # pins. Cell supply pins are kept apart, and filler pins lie within the
  # rails.
  array unset wiring
  array unset cell_pins
  set arrays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_rectangle wiring [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] via_x via_y
      set cuts 0
      set cut_box {}
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        set x0 [expr {$via_x + [$via_box xMin]}]
        set y0 [expr {$via_y + [$via_box yMin]}]
        set x1 [expr {$via_x + [$via_box xMax]}]
        set y1 [expr {$via_y + [$via_box yMax]}]
        if {[$layer getType] eq "ROUTING"} {
          add_rectangle wiring [$layer getName] $x0 $y0 $x1 $y1
          continue
        }
        set cut_layer [$layer getName]
        incr cuts
        if {$cut_box eq ""} {
          set cut_box [list $x0 $y0 $x1 $y1]
        } else {
          lassign $cut_box left bottom right top
          set cut_box [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] \
            [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
        }
      }
      lappend arrays [list $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts {*}$cut_box]
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      add_rectangle wiring [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set collection [expr {[$master getType] eq "BLOCK" ? "wiring" : "cell_pins"}]
    lassign [$inst getOrigin] origin_x origin_y
    if {![dict exists $mirror [$inst getOrient]]} {
      utl::error FLW 836 "[$inst getName] is placed [$inst getOrient]"
    }
    lassign [dict get $mirror [$inst getOrient]] sx sy
    foreach shape [pin_shapes [$iterm getMTerm]] {
      lassign $shape layer_name x0 y0 x1 y1
      set x0 [expr {$origin_x + $sx * $x0}]
      set x1 [expr {$origin_x + $sx * $x1}]
      set y0 [expr {$origin_y + $sy * $y0}]
      set y1 [expr {$origin_y + $sy * $y1}]
      add_rectangle $collection $layer_name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
    }
  }

  # Via arrays of the rail by cut layer and tile
  array unset array_tiles
  array unset array_current
  set index 0
  foreach via_array $arrays {
    lassign $via_array cut_layer bottom_layer top_layer cuts x0 y0 x1 y1
    set reach [expr {max($node_reach($bottom_layer), $node_reach($top_layer))}]
    for {set tx [expr {($x0 - $reach) / $tile}]} {$tx <= ($x1 + $reach) / $tile} {incr tx} {
      for {set ty [expr {($y0 - $reach) / $tile}]} {$ty <= ($y1 + $reach) / $tile} {incr ty} {
        lappend array_tiles($cut_layer,$tx,$ty) $index
      }
    }
    set array_current($index) 0.0
    incr index
  }

  # Segments
  array unset worst
  set tap_current [lrepeat 5 0.0]
  set rows   0
  set moved  0
  set stream [open $currents]
  gets $stream
  while {[gets $stream line] >= 0} {
    incr rows
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set current [expr {abs($current) * 1e3}]

    # Pin currents: what leaves each source square on TopMetal2, along the
    # pin into the grid
    if {$layer0 eq "TopMetal2" || $layer1 eq "TopMetal2"} {
      set index 0
      foreach tap $taps {
        lassign $tap tap_x tap_y half
        set inside0 [expr {$layer0 eq "TopMetal2" && abs($x0 - $tap_x) <= $half && abs($y0 - $tap_y) <= $half}]
        set inside1 [expr {$layer1 eq "TopMetal2" && abs($x1 - $tap_x) <= $half && abs($y1 - $tap_y) <= $half}]
        if {$inside0 != $inside1} {
          lset tap_current $index [expr {[lindex $tap_current $index] + $current}]
        }
        incr index
      }
    }

    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]

    # A wire is held against its width
    if {$layer0 eq $layer1} {
      if {![info exists dc_limit($layer0)]} {
        utl::error FLW 837 "$layer0 carries supply current but has no DC limit in the LEF"
      }
      set width [segment_width $layer0 $x0 $y0 $x1 $y1]
      if {$width eq ""} {
        set point0 [onto_wiring $layer0 $x0 $y0]
        set point1 [onto_wiring $layer0 $x1 $y1]
        if {$point0 ne "" || $point1 ne ""} {
          incr moved
        }
        if {$point0 eq ""} {
          set point0 [list $x0 $y0]
        }
        if {$point1 eq ""} {
          set point1 [list $x1 $y1]
        }
        set width [segment_width $layer0 {*}$point0 {*}$point1]
      }
      if {$width eq ""} {
        lappend unresolved [format "%s %s wire (%.3f, %.3f) to (%.3f, %.3f)" $net_name $layer0 \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        continue
      }
      set limit   [expr {$dc_limit($layer0) * $width / double($dbu)}]
      set percent [expr {100.0 * $current / $limit}]
      set key     $layer0
      if {![info exists worst($key)]} {
        set worst($key) [list 0 -1.0]
      }
      lassign $worst($key) count worst_percent
      incr count
      if {$percent > $worst_percent} {
        set worst($key) [list $count $percent $current $limit [expr {($x0 + $x1) / 2.0 / $dbu}] \
          [expr {($y0 + $y1) / 2.0 / $dbu}] [format "%.2f um" [expr {$width / double($dbu)}]]]
      } else {
        lset worst($key) 0 $count
      }
      if {$percent > $limit_share} {
        lappend over [list $percent [format "%s %s wire at (%.3f, %.3f), %.2f um, %.3f mA, %.1f%% of %.3f mA" \
          $net_name $layer0 [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
          [expr {$width / double($dbu)}] $current $percent $limit]]
      }
      continue
    }

    # A via is held against the cuts of the arrays whose nodes PDNSim can
    # have merged into it, and its current is shared over those cuts
    set lower [$tech findLayer $layer0]
    set upper [$tech findLayer $layer1]
    if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
      lassign [list $layer1 $x1 $y1 $layer0 $x0 $y0] layer0 x0 y0 layer1 x1 y1
      set lower [$tech findLayer $layer0]
    }
    set cut_layer [[$lower getUpperLayer] getName]
    set candidates {}
    set cuts       0
    set reach0     $node_reach($layer0)
    set reach1     $node_reach($layer1)
    set tile_key   $cut_layer,[expr {$x0 / $tile}],[expr {$y0 / $tile}]
    if {[info exists array_tiles($tile_key)]} {
      foreach index $array_tiles($tile_key) {
        lassign [lindex $arrays $index] -> -> -> array_cuts left bottom right top
        if {$x0 >= $left - $reach0 && $x0 <= $right + $reach0 && $y0 >= $bottom - $reach0 && $y0 <= $top + $reach0
            && $x1 >= $left - $reach1 && $x1 <= $right + $reach1 && $y1 >= $bottom - $reach1 && $y1 <= $top + $reach1} {
          lappend candidates $index
          incr cuts $array_cuts
        }
      }
    }
    if {$cuts == 0} {
      lappend unresolved [format "%s %s via (%.3f, %.3f) to (%.3f, %.3f)" $net_name $cut_layer \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      continue
    }
    foreach index $candidates {
      set array_current($index) [expr {$array_current($index) + $current / $cuts}]
    }
  }
  close $stream
  if {$rows != $resistors} {
    utl::error FLW 834 "$currents holds $rows segments, the analysis reported $resistors"
  }

  # Via arrays against their cut limits
  set index 0
  foreach via_array $arrays {
    lassign $via_array cut_layer -> -> cuts left bottom right top
    if {![info exists dc_limit($cut_layer)]} {
      utl::error FLW 837 "$cut_layer carries supply current but has no DC limit in the LEF"
    }
    set current [expr {$array_current($index) * $cuts}]
    set limit   [expr {$dc_limit($cut_layer) * $cuts}]
    set percent [expr {100.0 * $current / $limit}]
    set x       [expr {($left + $right) / 2.0 / $dbu}]
    set y       [expr {($bottom + $top) / 2.0 / $dbu}]
    if {![info exists worst($cut_layer)]} {
      set worst($cut_layer) [list 0 -1.0]
    }
    lassign $worst($cut_layer) count worst_percent
    incr count
    if {$percent > $worst_percent} {
      set worst($cut_layer) [list $count $percent $current $limit $x $y "$cuts cuts"]
    } else {
      lset worst($cut_layer) 0 $count
    }
    if {$percent > $limit_share} {
      lappend over [list $percent [format "%s %s array at (%.3f, %.3f), %d cuts, %.3f mA, %.1f%% of %.3f mA" \
        $net_name $cut_layer $x $y $cuts $current $percent $limit]]
    }
    incr index
  }

  # Rail report
  set tap_sum [expr [join $tap_current +]]
  set expected_ma [expr {$load_w / $supply_v * 1e3}]
  puts $summary ""
  puts $summary [format "%s: %d segments (%d moved out of cell pins), worst IR drop %.2f mV" $net_name \
    $rows $moved [expr {$worst_v * 1e3}]]
  puts $summary [format "  pin currents %s mA, %.1f mA in all" \
    [join [lmap value $tap_current {format %.1f $value}] ", "] $tap_sum]
  puts $summary [format "  %-10s %9s %11s %10s %9s %5s %10s %10s  %s" layer segments "current mA" "limit mA" \
    "of limit" "" "x um" "y um" "width or cuts"]
  foreach layer [$tech getLayers] {
    set layer_name [$layer getName]
    if {![info exists worst($layer_name)]} {
      continue
    }
    lassign $worst($layer_name) count percent current limit x y size
    puts $summary [format "  %-10s %9d %11.3f %10.3f %8.1f%% %5s %10.3f %10.3f  %s" $layer_name $count \
      $current $limit $percent [expr {$percent > $limit_share ? "FAIL" : "pass"}] $x $y $size]
  }
  foreach tap $taps current $tap_current {
    lassign $tap tap_x tap_y
    puts [format "EM %s: pin fed at (%.3f, %.3f) carries %.2f mA" $net_name $tap_x $tap_y $current]
  }

  # The pins must deliver the whole load, or the powers were not applied
  if {abs($tap_sum - $expected_ma) > 0.02 * $expected_ma} {
    close $summary
    utl::error FLW 838 [format "%s pins deliver %.1f mA, the load needs %.1f mA" $net_name $tap_sum $expected_ma]
  }

  # Figures of the hand-off report
  if {$handoff_kind eq "ir"} {
    if {![file exists $voltages]} {
      utl::error FLW 842 "no voltage file from the analysis of $net_name"
    }
    set worst_node   {}
    set worst_loaded {}
    set nodes  0
    set stream [open $voltages]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      utl::error FLW 842 "unexpected header in $voltages: $header"
    }
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        utl::error FLW 842 "unparsed line in $voltages: $line"
      }
      lassign $fields inst_name terminal layer_name x y voltage
      set drop [expr {$net_name eq "VDD" ? $supply_v - $voltage : $voltage}]
      set node [list $drop $x $y $layer_name $inst_name $terminal]
      if {$worst_node eq "" || $drop > [lindex $worst_node 0]} {
        set worst_node $node
      }
      if {[info exists drawing($inst_name)] && ($worst_loaded eq "" || $drop > [lindex $worst_loaded 0])} {
        set worst_loaded $node
      }
      incr nodes
    }
    close $stream
    if {$worst_node eq "" || $worst_loaded eq ""} {
      utl::error FLW 842 "$voltages holds no node of an instance that draws power"
    }
    if {abs([lindex $worst_node 0] - $worst_v) > 0.01 * $worst_v} {
      utl::error FLW 842 [format "worst node of %s drops %.3f mV, the analysis reported %.3f mV" $net_name \
        [expr {[lindex $worst_node 0] * 1e3}] [expr {$worst_v * 1e3}]]
    }
    dict set handoff_rails $net_name [list $nodes $worst_node $worst_loaded $taps $tap_current]
  } elseif {$handoff_kind eq "em"} {
    dict set handoff_rails $net_name [list [array get worst] $taps $tap_current]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set over [lsort -real -decreasing -index 0 $over]
puts $summary ""
foreach entry [lrange $over 0 19] {
  puts $summary "  over: [lindex $entry 1]"
}
foreach entry [lrange $unresolved 0 19] {
  puts $summary "  unresolved: $entry"
}
set verdict [expr {[llength $over] == 0 && [llength $unresolved] == 0 ? "PASS" : "FAIL"}]
puts $summary "supply_em: $verdict"
close $summary
file rename -force $summary_file.partial $summary_file

set stream [open $summary_file]
while {[gets $stream line] >= 0} {
  puts $line
}
close $stream

# ----------------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------------
if {$handoff_kind ne ""} {
  set spef_name [expr {[info exists ::env(SUPPLY_EM_SPEF)] && $::env(SUPPLY_EM_SPEF) ne ""
    ? [file normalize $::env(SUPPLY_EM_SPEF)] : "none, placement estimates"}]
  set stream [open $handoff_report.partial w]
  if {$handoff_kind eq "ir"} {
    puts $stream "Static IR drop of [$block getName] at the peak workload power"
  } else {
    puts $stream [format "Supply electromigration of %s at %.2f times the peak workload power" [$block getName] $load_factor]
  }
  puts $stream ""
  puts $stream [format "  %-16s %s" "run folder" [file dirname [file normalize $::env(SUPPLY_EM_DB)]]]
  puts $stream [format "  %-16s %s" database [file normalize $::env(SUPPLY_EM_DB)]]
  puts $stream [format "  %-16s %s" parasitics $spef_name]
  puts $stream [format "  %-16s %s" "workload power" [file normalize $::env(SUPPLY_EM_POWER)]]
  puts $stream [format "  %-16s %.1f mW (SRAM %.1f mW, logic %.1f mW), drawn by %d instances" "peak power" \
    [expr {$peak_w * 1e3}] [expr {$sram_w * 1e3}] [expr {$logic_w * 1e3}] [array size drawing]]
  puts $stream [format "  %-16s %.2f times the peak, %.1f mW, typical corner, %.2f V" applied $load_factor \
    [expr {$load_w * 1e3}] $supply_v]
  if {$handoff_kind eq "em"} {
    puts $stream [format "  %-16s %.0f%% of the DC limits (DCCURRENTDENSITY AVERAGE) of %s" limit $limit_share \
      [file tail $::env(TECH_LEF)]]
  }

  # Static IR drop
  if {$handoff_kind eq "ir"} {
    foreach {title index} {"Worst drop of each rail" 1 "Worst drop at an instance that draws power" 2} {
      puts $stream ""
      puts $stream "$title:"
      puts $stream [format "  %-4s %8s %9s %10s %10s  %-8s %s" rail "drop mV" "of supply" "x um" "y um" layer instance]
      dict for {net_name rail} $handoff_rails {
        lassign [lindex $rail $index] drop x y layer_name inst_name terminal
        set inst   [$block findInst $inst_name]
        set master [expr {$inst eq "NULL" ? "" : " ([[$inst getMaster] getName])"}]
        puts $stream [format "  %-4s %8.2f %8.2f%% %10.3f %10.3f  %-8s %s%s, pin %s" $net_name [expr {$drop * 1e3}] \
          [expr {100.0 * $drop / $supply_v}] $x $y $layer_name $inst_name $master $terminal]
      }
    }
    puts $stream ""
    puts $stream "The specification's limit of 2% a rail holds at 1.25 times the peak power, where sign-off judges it."
    puts $stream ""
    puts $stream "Pin currents, fed at the die edge:"
    puts $stream [format "  %-4s %4s %10s %10s %11s" rail pin "x um" "y um" "current mA"]
    dict for {net_name rail} $handoff_rails {
      lassign $rail nodes -> -> taps tap_current
      set index 1
      foreach tap $taps current $tap_current {
        lassign $tap x y
        puts $stream [format "  %-4s %4d %10.3f %10.3f %11.1f" $net_name $index $x $y $current]
        incr index
      }
      puts $stream [format "  %-4s %4s %10s %10s %11.1f  (load %.1f mA, %d instance pins solved)" $net_name all "" "" \
        [expr [join $tap_current +]] [expr {$load_w / $supply_v * 1e3}] $nodes]
    }
  }

  # Supply electromigration
  if {$handoff_kind eq "em"} {
    dict for {net_name rail} $handoff_rails {
      lassign $rail worst_list taps tap_current
      array unset worst
      array set worst $worst_list
      puts $stream ""
      puts $stream "$net_name, worst segment of each layer and via:"
      puts $stream [format "  %-10s %9s %11s %9s %9s %-6s %9s %5s %10s %10s  %s" layer segments "current mA" \
        density limit unit "of limit" "" "x um" "y um" "width or cuts"]
      foreach layer [$tech getLayers] {
        set layer_name [$layer getName]
        if {![info exists worst($layer_name)]} {
          continue
        }
        lassign $worst($layer_name) count percent current limit x y size
        set unit [expr {[$layer getType] eq "CUT" ? "mA/cut" : "mA/um"}]
        puts $stream [format "  %-10s %9d %11.3f %9.3f %9.3f %-6s %8.1f%% %5s %10.3f %10.3f  %s" $layer_name $count \
          $current [expr {$dc_limit($layer_name) * $percent / 100.0}] $dc_limit($layer_name) $unit $percent \
          [expr {$percent > $limit_share ? "FAIL" : "pass"}] $x $y $size]
      }
      set index [lsearch -real -exact $tap_current [tcl::mathfunc::max {*}$tap_current]]
      lassign [lindex $taps $index] x y
      puts $stream [format "  worst pin %d of 5, fed at (%.3f, %.3f) on TopMetal2: %.1f mA of the rail's %.1f mA" \
        [expr {$index + 1}] $x $y [lindex $tap_current $index] [expr [join $tap_current +]]]
    }
    puts $stream ""
    foreach entry [lrange $over 0 19] {
      puts $stream "  over: [lindex $entry 1]"
    }
    foreach entry [lrange $unresolved 0 19] {
      puts $stream "  unresolved: $entry"
    }
    puts $stream "supply_em: $verdict"
  }
  close $stream
  file rename -force $handoff_report.partial $handoff_report
  puts "Hand-off report $handoff_report"
}

if {[llength $unresolved] > 0} {
  utl::error FLW 839 "[llength $unresolved] supply segments without a width or cut count, first: [lindex $unresolved 0]"
}
if {[llength $over] > 0} {
  utl::error FLW 840 "[llength $over] supply segments above $limit_share% of the DC limit, worst: [lindex $over 0 1]"
}
