# ============================================================================
# route_held.tcl : route a few nets with every other wire held
# ============================================================================

# Reads the DEF HELD_DEF (with the LEFs HELD_LEFS), holds every net that
# HELD_NETS does not list as special wiring, routes the listed nets globally
# and in detail, and writes their wires by name to HELD_WIRES, for
# splice_wires.tcl. A router marker, an antenna violation or a net left
# unrouted stops the script. HELD_DIR gets the router's reports.

source [file join [file dirname [info script]] wire_edit.tcl]

foreach lef $::env(HELD_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)

set block [ord::get_db_block]
set moving [dict create]
set file [open $::env(HELD_NETS)]
while {[gets $file name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "route_held: no net $name"
  }
  dict set moving $name $net
}
close $file
if {[dict size $moving] == 0} {
  utl::error FLW 941 "route_held: no net to route in $::env(HELD_NETS)"
}

lassign [hold_other_nets $block $moving] held boxes
utl::info FLW 942 "route_held: $held nets held as $boxes special shapes, [dict size $moving] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
file mkdir $::env(HELD_DIR)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]
global_route -verbose
detailed_route -output_drc $::env(HELD_DIR)/held_drc.rpt -output_maze $::env(HELD_DIR)/maze.log -verbose 1

set markers 0
if {[file exists $::env(HELD_DIR)/held_drc.rpt]} {
  set file [open $::env(HELD_DIR)/held_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      incr markers
    }
  }
  close $file
}
set antenna_nets 0
dict for {name net} $moving {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 943 "route_held: $name was not routed"
  }
  incr antenna_nets [expr {[check_antennas -net $name] > 0}]
}
if {$markers > 0 || $antenna_nets > 0} {
  utl::error FLW 944 "route_held: $markers router markers ($::env(HELD_DIR)/held_drc.rpt), $antenna_nets nets over the antenna ratios"
}

set vias [write_named_wires $::env(HELD_WIRES) $moving]
utl::info FLW 945 "route_held: [dict size $moving] nets routed, $vias block vias used"
