# ============================================================================
# timing_scaled.tcl : routed timing at sign-off's corner scale
# ============================================================================

# Run through the flow's environment (make timing-scaled VARIANT=name). The
# flow's final report times the nominal extraction at both corners; this
# session reads the variant's SPEF scaled as sign-off scales it for each
# corner (TIMING_SPEF_slow, TIMING_SPEF_fast) and reports setup and hold
# with the five worst setup paths at slow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF_$corner)
}

foreach corner $::env(CORNERS) {
  utl::info FLW 945 [format "timing_scaled %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" \
    $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes slow -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes slow -fields {cap slew} -digits 3
