# ============================================================================
# splice_wires.tcl : lay routed wires into a database by name
# ============================================================================

# Reads SPLICE_DB_IN, lays in the wires of SPLICE_WIRES (from
# route_held.tcl), checks their antennas and writes SPLICE_DB_OUT.

source [file join [file dirname [info script]] wire_edit.tcl]

read_db $::env(SPLICE_DB_IN)
set block [ord::get_db_block]

set spliced [splice_wires $block $::env(SPLICE_WIRES)]
set antenna_nets 0
foreach name $spliced {
  incr antenna_nets [expr {[check_antennas -net $name] > 0}]
}
utl::info FLW 946 "splice_wires: [llength $spliced] nets spliced, $antenna_nets of them with antenna violations"
if {$antenna_nets > 0} {
  utl::error FLW 947 "splice_wires: spliced nets break the antenna rules"
}
if {![design_is_routed]} {
  utl::error FLW 948 "splice_wires: the design has unrouted nets"
}
write_db $::env(SPLICE_DB_OUT)
