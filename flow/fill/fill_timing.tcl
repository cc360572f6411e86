# ============================================================================
# fill_timing.tcl : setup at slow with the fill grounded
# ============================================================================

# Floating fill couples each wire to its neighbours in series, which the
# extraction cannot model. Tying the fill to ground instead gives an upper
# bound of its effect. Without FILL_TIMING_BOXES the same extraction runs
# with no fill, so both figures share one method.

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FILL_TIMING_DB)

set block [ord::get_db_block]
set tech  [$block getTech]
set label none
if {[info exists ::env(FILL_TIMING_BOXES)] && $::env(FILL_TIMING_BOXES) ne ""} {
  set label fill
  set net   [odb::dbNet_create $block FILL_GROUNDED]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set boxes [open $::env(FILL_TIMING_BOXES)]
  set count 0
  while {[gets $boxes line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    if {![info exists layers($layer_name)]} {
      set layers($layer_name) [$tech findLayer $layer_name]
    }
    odb::dbSBox_create $swire $layers($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $boxes
  if {$count == 0} {
    puts "ERROR: no fill rectangle in $::env(FILL_TIMING_BOXES)"
    exit 2
  }
  puts "fill rectangles $count"
}

# Extraction and the slow corner's 12% more capacitance
read_sdc $::env(FILL_TIMING_SDC)
set_propagated_clock [all_clocks]
set spef $::env(FILL_TIMING_OUT)/$label
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $spef.spef
exec python3 [file join [file dirname [info script]] .. scale_spef.py] $spef.spef 1.12 ${spef}_slow.spef
read_spef ${spef}_slow.spef

# Register and SRAM endpoints only, since the port budgets count from the
# clock arrival, which this plain analysis does not apply
set endpoints [all_registers -data_pins]
report_checks -path_delay max -to $endpoints -group_path_count 5 -format end
set worst 1e9
foreach path [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] {
  set worst [expr {min($worst, [$path slack])}]
}
if {$worst == 1e9} {
  puts "ERROR: no timed register endpoint"
  exit 2
}
puts [format "fill_timing %s setup %.3f ns" $label [sta::time_sta_ui $worst]]
