# ============================================================================
# route.tcl : timing and antenna repair after global routing
# ============================================================================

# The stock stage's repair is off (SKIP_INCREMENTAL_REPAIR). It repairs
# setup and hold together on incremental parasitics, then legalizes and
# reroutes the moved cells' nets, and a fresh estimate of the whole block
# read 0.6 to 1.2 ns worse than its last figure (run 44: +0.100 against
# -1.075 ns at slow). Setup alone, repaired and estimated afresh in passes,
# agreed within 0.01 ns (run 44's database, three passes from -0.582 ns).
# Each pass here repairs, legalizes, reroutes the moved nets and estimates
# the whole block again.
proc grt_pass {name body} {
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    utl::info FLW 830 [format "Global route %s, %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $name $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -global_routing

# Slew, capacitance and setup
grt_pass design {
  repair_design_helper
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

# Slow stages near the critical paths
# On release 1.0's routed base variant the global-route estimate read every
# one of 144 near-critical paths whose stages all stay under 1 ns of slew
# as slow as the slow extraction or slower, but paths through slower stages
# up to 0.55 ns faster (run 43): a weak driver on a long net follows its
# load closely. Each driver on a path within 0.2 ns of the setup margin
# whose output slew at slow is over 1 ns takes the next size up, where the
# kit has one, registers included.
grt_pass slow_stages {
  set slow_stage_drivers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_margin + 0.2}] \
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
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}

# Setup again until the fresh estimate holds the margin, then hold, then
# setup once more if hold repair took it
for {set pass 1} {$pass <= 3 && [sta::worst_slack -max -corner slow] < $setup_margin - 0.01} {incr pass} {
  grt_pass setup_$pass {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }
}
grt_pass hold {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
if {[sta::worst_slack -max -corner slow] < $setup_margin - 0.01} {
  grt_pass setup_after_hold {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }
}

# Antennas
# A ratio margin of 30% leaves room for the longer wires of detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
