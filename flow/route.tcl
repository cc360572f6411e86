# ============================================================================
# route.tcl : second timing repair and antenna repair after global routing
# ============================================================================

# Second repair on a fresh estimate
# The stock stage repairs on incremental parasitics, then legalizes and
# reroutes the moved nets. A fresh estimate of the whole block then read up
# to 0.5 ns worse than the repair's last figure (first trial of the new
# estimates: +0.022 against -0.51 ns at slow), so the repair runs again on
# it before detailed routing.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Slow stages near the critical paths
# On release 1.0's routed base variant the global-route estimate read every
# one of 144 near-critical paths whose stages all stay under 1 ns of slew
# as slow as the slow extraction or slower, but paths through slower stages
# up to 0.55 ns faster (run record of the correlation): a weak driver on a
# long net follows its load closely. Each driver on a path within 0.2 ns of
# the setup margin whose output slew at slow is over 1 ns takes the next
# size up, where the kit has one, registers included.
set slow_stage_drivers [dict create]
foreach path [find_timing_paths -path_delay max -slack_max [expr {$::env(SETUP_SLACK_MARGIN) + 0.2}] \
                -group_path_count 2000 -endpoint_path_count 1 -scenes slow] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 1.0} {
      dict set slow_stage_drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set upsized 0
foreach name [dict keys $slow_stage_drivers] {
  set cell   [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> stem size] || [regexp {^sg13g2_(s?dl|lgcp|slgcp)} $master] ||
      [regexp {^(clkbuf_|clock_)} $name]} {
    continue
  }
  foreach candidate {2 4 8 16} {
    set larger [lindex [get_lib_cells -quiet */${stem}_$candidate] 0]
    if {$candidate > $size && $larger ne "" && ![get_property $larger dont_use]} {
      replace_cell $cell $larger
      incr upsized
      break
    }
  }
}
utl::info FLW 831 "Global route: [dict size $slow_stage_drivers] drivers over 1 ns of slew near the critical paths, $upsized upsized"
if {$upsized > 0} {
  repair_timing_helper
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_second_repair.rpt
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  utl::info FLW 830 [format "Global route, %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Antennas
# A ratio margin of 30% leaves room for the longer wires of detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
