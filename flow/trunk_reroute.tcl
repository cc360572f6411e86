# ============================================================================
# trunk_reroute.tcl : room for the clock trunk tapers that cannot be widened
# ============================================================================

# Run through the flow's environment with FLOW_VARIANT=trunk, between two
# passes of widen_tapers.tcl. A tapered trunk segment with signal wires on
# both sides closer than the kit's spacing to its widening cannot be widened
# in place. This script removes the wires of those signal nets (the blockers
# that widen_tapers.py lists), widens the segment to the trunk rule, and lets
# the detailed router route the removed nets again along their guides,
# around the widened segment. Every other wire stays as it is. The second
# pass of widen_tapers.tcl then widens any taper that the router made anew.
#
# Only plain signal nets are removed: a segment whose blockers include a
# clock, power or non-default-rule net keeps its taper.
#
# Reads RESULTS_DIR/6_0_widen.odb and 6_1_fill.sdc and the blockers file
# TRUNK_BLOCKERS; writes RESULTS_DIR/6_0_reroute.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] wire_edit.tcl]

load_design 6_0_widen.odb 6_1_fill.sdc

set block [ord::get_db_block]

# Antenna diodes, if any, need free sites
remove_fillers

set entries {}
set file [open $::env(TRUNK_BLOCKERS)]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    # Net names hold backslashes: split the line, don't read it as a list
    lappend entries [split $line " "]
  }
}
close $file

set removed  [dict create]
set widened  0
set refused  0
foreach entry $entries {
  set clock_net [$block findNet [lindex $entry 0]]
  set index     [lindex $entry 1]
  if {$clock_net eq "NULL"} {
    utl::error FLW 880 "trunk_reroute: no net [lindex $entry 0]"
  }
  set blockers {}
  set plain 1
  foreach name [lrange $entry 2 end] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 881 "trunk_reroute: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      set plain 0
    }
    lappend blockers $net
  }
  if {!$plain} {
    incr refused
    continue
  }
  foreach net $blockers {
    if {![dict exists $removed [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set removed [$net getName] 1
  }
  set paths  [decode_wire [$clock_net getWire]]
  set layers [path_layers $paths]
  lset paths $index [widen_path_centred [lindex $paths $index] [lindex $layers $index] [$clock_net getNonDefaultRule]]
  encode_wire [$clock_net getWire] $paths
  incr widened
}
utl::info FLW 882 "trunk_reroute: $widened segments widened, [dict size $removed] signal nets to route again, $refused segments kept (a blocker is not a plain signal net)"

if {[dict size $removed] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_trunk.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_trunk.log -verbose 1]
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
  check_antennas -report_file $::env(REPORTS_DIR)/trunk_antennas.log
}

foreach name [dict keys $removed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 883 "trunk_reroute: $name was not routed again"
  }
}
if {![design_is_routed]} {
  utl::error FLW 884 "trunk_reroute: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_0_reroute.odb
