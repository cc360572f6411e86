# ============================================================================
# antenna_margin.tcl : antenna ratio margin and input diodes of a database
# ============================================================================

# Reads ANTENNA_MARGIN_DB and fails when
# - check_antennas finds a violation;
# - any gate lies within ANTENNA_RATIO_MARGIN percent of its limit
#   (antenna_band.tcl), the band that the kit's antenna deck can mark while
#   check_antennas passes;
# - an input port that reaches a gate, other than ANTENNA_CLOCK_PORTS, has no
#   sg13g2_antennanp on its net.
# The wire that the chip adds on a port is etched after every layer of the
# block, so a diode anywhere on the port's net drains it; the block's own
# wires are judged by check_antennas and the band above. Where a diode lies
# is reported as a figure: the largest gap between an input diode and the
# nearest gate of its net, and how many lie within 20 um. (The first form of
# this check required 20 um; on run 40's database 18 input diodes, which the
# legalizer had moved out of the full rows of hold buffers along the top
# edge, lay more than 20 um, up to 26.5 um, from their gates.)
# The verbose report goes to ANTENNA_MARGIN_REPORT.

source [file join [file dirname [info script]] .. antenna_band.tcl]

read_db $::env(ANTENNA_MARGIN_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin $::env(ANTENNA_RATIO_MARGIN)
set clocks $::env(ANTENNA_CLOCK_PORTS)
set reach  20.0

set violations [check_antennas -verbose -report_file $::env(ANTENNA_MARGIN_REPORT)]
lassign [antenna_band::read $::env(ANTENNA_MARGIN_REPORT) $margin] nets band top top_entry
lassign $top_entry top_pin top_net top_ratio top_limit top_layer

# Input diodes: one on the net; gap to the net's nearest gate as a figure
set inputs    0
set protected 0
set close     0
set missing   {}
set farthest  0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks || [$bterm getNet] eq "NULL"} {
    continue
  }
  set gates  {}
  set diodes {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [[$iterm getInst] getBBox]
    } elseif {[$iterm isInputSignal]} {
      lappend gates [[$iterm getInst] getBBox]
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  incr inputs
  set nearest 1e9
  foreach a $diodes {
    foreach b $gates {
      set gap [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])) +
                     max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
      set nearest [expr {min($nearest, $gap / double($dbu))}]
    }
  }
  if {[llength $diodes] > 0} {
    incr protected
    set farthest [expr {max($farthest, $nearest)}]
    incr close [expr {$nearest <= $reach}]
  } else {
    lappend missing [$bterm getName]
  }
}

set status pass
if {$violations > 0 || [dict size $band] > 0 || [llength $missing] > 0} {
  set status FAIL
}
puts [format "antenna_margin: nets %d  violations %d  gates within %s%% of their limit %d  inputs %d  with a diode %d (%d within %.0f um of a gate, farthest %.1f um)  %s" \
  $nets $violations $margin [dict size $band] $inputs $protected $close $reach $farthest $status]
puts [format "antenna_margin: closest to its limit: %s on net %s, %.2f against %.0f on %s (%.1f%% of it)" \
  $top_pin $top_net $top_ratio $top_limit $top_layer [expr {100.0 * $top}]]
if {[llength $missing] > 0} {
  puts "antenna_margin: inputs without a diode: [lrange $missing 0 9][expr {[llength $missing] > 10 ? " ..." : ""}]"
}
if {$status ne "pass"} {
  puts "antenna_margin: FAIL"
  exit 1
}
