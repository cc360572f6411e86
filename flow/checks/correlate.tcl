# ============================================================================
# correlate.tcl : parasitic estimates against the extraction, one session
# ============================================================================

# Run through the flow's environment (make correlate). CORRELATE_SESSION
# names the parasitics of this session:
#   extracted  the routed database with the nominal extraction scaled as
#              sign-off scales it (CORRELATE_SPEF_slow, CORRELATE_SPEF_fast)
#   global     the global-route database with estimate_parasitics -global_routing
#   placement  the global-route database with estimate_parasitics -placement
# The extracted session picks the worst setup endpoints at the slow corner
# and writes them to CORRELATE_DIR/endpoints.txt; the estimate sessions
# report the paths to the same endpoints. Layer RC comes from
# LAYER_PARASITICS_FILE when the flow sets it, else from the platform, and
# the global session writes the values in effect at slow (layer_rc.txt).

source $::env(SCRIPTS_DIR)/load.tcl

set session $::env(CORRELATE_SESSION)
set out_dir $::env(CORRELATE_DIR)
set count   [expr {[info exists ::env(CORRELATE_PATHS)] ? $::env(CORRELATE_PATHS) : 50}]
file mkdir $out_dir

set ::env(RESULTS_DIR) $::env(CORRELATE_RESULTS)
if {$session eq "extracted"} {
  load_design 6_final.odb 6_1_fill.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Parasitics
switch $session {
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CORRELATE_SPEF_$corner)
    }
  }
  global {
    # The database keeps the stage's global routes
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    utl::error FLW 940 "correlate: unknown session $session"
  }
}

# Layer values of the estimate in effect at slow, ohm/um and fF/um
if {$session eq "global"} {
  set tech   [[ord::get_db] getTech]
  set stream [open $out_dir/layer_rc.txt w]
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    puts $stream [format "%s %.6g %.6g" $layer_name \
      [expr {[est::layer_resistance $layer [sta::find_scene slow]] * 1e-6}] \
      [expr {[est::layer_capacitance $layer [sta::find_scene slow]] * 1e9}]]
  }
  close $stream
}

# Worst endpoints, or those of the extracted session
set endpoint_file $out_dir/endpoints.txt
if {$session eq "extracted"} {
  # One path a group and endpoint, the worst of every group together
  set ranked {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack -scenes slow] {
    lappend ranked [list [get_property $path_end slack] [get_full_name [[$path_end path] pin]]]
  }
  set endpoints {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend endpoints [lindex $entry 1]
  }
  set stream [open $endpoint_file w]
  puts $stream [join $endpoints \n]
  close $stream
} else {
  if {![file exists $endpoint_file]} {
    utl::error FLW 941 "correlate: no $endpoint_file; run the extracted session first"
  }
  set stream [open $endpoint_file]
  set endpoints [split [string trim [read $stream]] \n]
  close $stream
}
if {[llength $endpoints] == 0} {
  utl::error FLW 942 "correlate: no endpoints"
}

# Paths
set report $out_dir/paths_$session.rpt
file delete $report
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    utl::error FLW 943 "correlate: endpoint $endpoint not in the $session database"
  }
  report_checks -path_delay max -to $pin -scenes slow -fields {cap slew input_pins} -digits 4 >> $report
}

# Wire parasitics of every signal net at the slow corner
set stream [open $out_dir/nets_$session.txt w]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  puts $stream [format "%s %.6g" [get_full_name $net] [expr {[$net wire_capacitance slow max] * 1e15}]]
}
close $stream

# Routed and global-route lengths by layer
if {$session eq "extracted"} {
  report_wire_length -net * -detailed_route -verbose -file $out_dir/lengths_detailed.txt
} elseif {$session eq "global"} {
  report_wire_length -net * -global_route -verbose -file $out_dir/lengths_global.txt
}

utl::info FLW 944 "correlate: $session session, [llength $endpoints] endpoints, slow setup WNS [format %.3f [sta::worst_slack -max -corner slow]]"
