# ============================================================================
# ir_floorplan.tcl : five-pin static IR drop on the floorplan
# ============================================================================

# Run through the flow's environment (make ir-floorplan) on 2_floorplan.odb.
# IR_FLOORPLAN_CASE names a script of tests/cases that changes the power.
# Cells have no place yet, so each is put down on a row of its region, with
# an equal share of that region's power. No Liberty is read, so that the
# estimate below is the only power. Resistances are the technology LEF's.
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Peak workload power of the plan
set supply_v       1.2
set sram_power_w   0.150
set logic_power_w  0.100
set band_share     0.85
set ir_limit_pct   1.6

# A case of tests/cases may change the figures above
if {[info exists ::env(IR_FLOORPLAN_CASE)]} {
  source $::env(IR_FLOORPLAN_CASE)
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The north band starts at the halo above the northern SRAM row and holds
# most of the logic. The channels (H4, H23 and the vertical channels) hold
# the staging, capture and collar registers beside the SRAM pins.
set srams {}
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
    set band_y [expr {max($band_y, [[$inst getBBox] yMax])}]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band_y [expr {$band_y + round($halo_y * $dbu)}]

set rows(band)    {}
set rows(channel) {}
set length(band)    0
set length(channel) 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [expr {[$box yMin] >= $band_y ? "band" : "channel"}]
  lappend rows($region) $row
  set length($region) [expr {$length($region) + [$box dx]}]
}

# ----------------------------------------------------------------------------
# Cell spread
# ----------------------------------------------------------------------------
# Cells are dealt to the two regions in proportion to their power share and
# stepped evenly along the concatenated rows of their region
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && ![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
set cell_count  [llength $cells]
set band_count  [expr {int(round($cell_count * $band_share))}]
set count(band)    $band_count
set count(channel) [expr {$cell_count - $band_count}]
set power(band)    [expr {$logic_power_w * $band_share}]
set power(channel) [expr {$logic_power_w * (1.0 - $band_share)}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set next 0
foreach region {band channel} {
  set step      [expr {double($length($region)) / $count($region)}]
  set cell_mw   [expr {$power($region) / $count($region)}]
  set row_index 0
  set row       [lindex $rows($region) 0]
  set row_start 0
  for {set index 0} {$index < $count($region)} {incr index} {
    set position [expr {($index + 0.5) * $step}]
    while {$position >= $row_start + [[$row getBBox] dx]} {
      set row_start [expr {$row_start + [[$row getBBox] dx]}]
      incr row_index
      set row [lindex $rows($region) $row_index]
    }
    set box  [$row getBBox]
    set x    [expr {[$box xMin] + int(($position - $row_start) / $site_width) * $site_width}]
    set x    [expr {min($x, [$box xMax] - $site_width)}]
    set inst [lindex $cells $next]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set_pdnsim_inst_power -inst [$inst getName] -power $cell_mw
    incr next
  }
}

set sram_share [expr {$sram_power_w / [llength $srams]}]
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_share
}

puts [format "Spread: %d cells, %d in the band (%.1f mW), %d in the channels (%.1f mW), %d SRAMs at %.2f mW" \
  $cell_count $count(band) [expr {$power(band) * 1e3}] $count(channel) [expr {$power(channel) * 1e3}] \
  [llength $srams] [expr {$sram_share * 1e3}]]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------
# The database holds the platform's correlated wire resistances (2 ohm a via
# cut against the LEF's 20), so the technology LEF's own sheet and cut
# resistances are set again here. With no Liberty read, the units are the
# SI ones, ohm per metre and ohm per cut.
set stream [open $::env(TECH_LEF)]
set layer_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    continue
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    continue
  }
  if {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> sheet]} {
    set_layer_rc -layer $layer_name -resistance [expr {$sheet / ([$layer getWidth] / double($dbu) * 1e-6)}]
  } elseif {[$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> cut]} {
    set_layer_rc -via $layer_name -resistance $cut
  }
}
close $stream
set_debug_level PSM resistance 1

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Sources only where the chip meets the five pins of each rail, at the die
# edge
source [file join [file dirname [info script]] supply_sources.tcl]
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report_dir $::env(REPORTS_DIR)
set summary    [open $report_dir/2_ir_floorplan.txt w]
puts $summary "# net worst_mv worst_pct limit_pct"
set failed 0
foreach net_name {VDD VSS} {
  set net    [$block findNet $net_name]
  set sources $report_dir/2_ir_${net_name}.vsrc
  set stream [open $sources w]
  set taps   {}
  foreach source [edge_sources $block $net_name] {
    lassign $source x y size
    puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply_v : 0.0}]]
    lappend taps [list $x $y [expr {$size / 2.0}]]
  }
  close $stream
  if {[llength $taps] != 5} {
    utl::error FLW 821 "$net_name has [llength $taps] pins, expected 5"
  }

  tee -variable result -quiet [list analyze_power_grid -net $net_name -vsrc $sources -enable_em \
    -em_outfile $report_dir/2_ir_${net_name}.current.csv \
    -voltage_file $report_dir/2_ir_${net_name}.voltage.csv]
  puts $result
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $result -> worst_v]} {
    utl::error FLW 822 "no worst drop in the report of $net_name"
  }
  set worst_pct [expr {100.0 * $worst_v / $supply_v}]
  puts $summary [format "%s %.2f %.3f %.1f" $net_name [expr {$worst_v * 1e3}] $worst_pct $ir_limit_pct]
  puts [format "IR %s: worst %.2f mV, %.3f%% of %.1f V, limit %.1f%%" \
    $net_name [expr {$worst_v * 1e3}] $worst_pct $supply_v $ir_limit_pct]
  if {$worst_pct > $ir_limit_pct} {
    set failed 1
  }

  # Pin currents: what leaves each source square on TopMetal2, along the
  # pin into the grid
  set tap_current [lrepeat 5 0.0]
  set stream [open $report_dir/2_ir_${net_name}.current.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 ne "TopMetal2" && $layer1 ne "TopMetal2"} {
      continue
    }
    set index 0
    foreach tap $taps {
      lassign $tap tap_x tap_y half
      set inside0 [expr {$layer0 eq "TopMetal2" && abs($x0 - $tap_x) <= $half && abs($y0 - $tap_y) <= $half}]
      set inside1 [expr {$layer1 eq "TopMetal2" && abs($x1 - $tap_x) <= $half && abs($y1 - $tap_y) <= $half}]
      if {$inside0 != $inside1} {
        lset tap_current $index [expr {[lindex $tap_current $index] + abs($current)}]
      }
      incr index
    }
  }
  close $stream
  foreach tap $taps current $tap_current {
    lassign $tap tap_x tap_y
    puts $summary [format "%s pin %.3f %.3f %.2f mA" $net_name $tap_x $tap_y [expr {$current * 1e3}]]
    puts [format "IR %s: pin fed at (%.3f, %.3f) carries %.2f mA" $net_name $tap_x $tap_y [expr {$current * 1e3}]]
  }
}
close $summary

if {$failed} {
  utl::error FLW 823 "static IR drop over $ir_limit_pct% at the floorplan"
}
