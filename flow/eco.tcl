# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

# Run through the flow's environment with FLOW_VARIANT=eco (make eco). It
# reads the routed and filled database of the base variant with the SPEF
# that its final report extracted, scaled for each corner as sign-off
# scales the nominal extraction (6_0_CORNER.spef, from scale_spef.py), and
# repairs slew, capacitance, fanout, setup
# and hold against those parasitics, legalizes only the new and changed
# cells, and reroutes only the nets whose pins were added, removed, moved or
# resized. It writes 6_1_fill.odb and 6_1_fill.sdc of the eco variant, from
# which the flow's final report and GDS steps continue.
#
# Global-route estimates of run 6 read 20% less wire capacitance than the
# extraction on nets of over 50 fF (0.48 against 0.58 nF in all), so the
# repairs before routing leave slew, capacitance and setup misses on long
# nets that only the extracted parasitics show.

source $::env(SCRIPTS_DIR)/load.tcl

set base_dir $::env(ECO_BASE_DIR)
set eco_dir  $::env(RESULTS_DIR)

set ::env(RESULTS_DIR) $base_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $eco_dir

# Constraints as the clock tree stage read them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Fill goes, and incremental global routing starts from the stored guides,
# before any parasitics are read
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Global-route estimates serve the nets that the repairs change; every other
# net keeps its extracted parasitics
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/6_0_$corner.spef
}

proc eco_report {stage} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 850 [format "ECO %s, %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" \
      $stage $corner [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  # The fanout count crashes this OpenSTA on the database; slew and
  # capacitance are counted
  utl::info FLW 851 [format "ECO %s: %d slew, %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------

proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [eco_snapshot $block] cells_before nets_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set eco_slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)]  ? $::env(ECO_SLEW_MARGIN)  : 10}]
set eco_cap_margin   [expr {[info exists ::env(ECO_CAP_MARGIN)]   ? $::env(ECO_CAP_MARGIN)   : 10}]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05}]

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
eco_report repair_design

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
eco_report repair_setup

repair_timing -hold -hold_margin $eco_hold_margin -verbose
eco_report repair_hold

# ----------------------------------------------------------------------------
# Legalization of the new and changed cells only
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location orient status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# A net is rerouted where a pin of it was added or removed, or where a cell
# on it is new, moved, turned or resized
lassign [eco_snapshot $block] cells_after nets_after
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  lassign $state master_now location_now orient_now
  if {$master ne $master_now || $location ne $location_now || $orient ne $orient_now} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
dict for {name pins} $nets_after {
  set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$dirty} {
    foreach pin $pins {
      if {[dict exists $changed_cells [file dirname $pin]]} {
        set dirty 1
        break
      }
    }
  }
  if {!$dirty} {
    continue
  }
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 852 "ECO: [dict size $changed_cells] cells new or changed, $rerouted nets to reroute"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed routing, antennas, fill
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                         VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DISABLE_VIA_GEN -disable_via_gen
                         REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  utl::error FLW 853 "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db  $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
