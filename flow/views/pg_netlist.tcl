# ============================================================================
# pg_netlist.tcl : final netlists, with supply connections and without
# ============================================================================

read_db $::env(PG_NETLIST_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells without devices
# ----------------------------------------------------------------------------
# The kit's fill cells hold no device in their schematic, so they are left
# out and the chip's LVS flattens their empty layout cells away. Decap and
# antenna diode cells hold devices and stay in, as do every logic cell and
# the SRAMs.
set devices [dict create]
set stream [open $::env(PG_NETLIST_CDL)]
set subckt ""
while {[gets $stream line] >= 0} {
  if {[regexp -nocase {^\.SUBCKT\s+(\S+)} $line -> subckt]} {
    dict set devices $subckt 0
  } elseif {[regexp -nocase {^\.ENDS} $line]} {
    set subckt ""
  } elseif {$subckt ne "" && [regexp -nocase {^[MDRCQX]} $line]} {
    dict incr devices $subckt
  }
}
close $stream
if {[dict size $devices] == 0} {
  utl::error FLW 850 "no subcircuit in $::env(PG_NETLIST_CDL)"
}

set empty_masters {}
set left_out 0
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {![dict exists $devices $name]} {
    utl::error FLW 851 "$name has no schematic in $::env(PG_NETLIST_CDL)"
  }
  if {[dict get $devices $name] == 0} {
    lappend empty_masters $name
    incr left_out $count
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set out $::env(PG_NETLIST_OUT)
write_verilog -include_pwr_gnd -remove_cells $empty_masters $out.partial
file rename -force $out.partial $out

# The same cells without supplies, for timing. The flow's own netlist leaves
# out the antenna diodes as physical cells, but the parasitics hold their
# pins, and their capacitance is timed as sign-off times it.
set plain $::env(PG_NETLIST_PLAIN)
write_verilog -remove_cells $empty_masters $plain.partial
file rename -force $plain.partial $plain
puts [format "pg_netlist: %d instances written, %d cells without devices left out (%s)" \
  [expr {[llength [$block getInsts]] - $left_out}] $left_out [join [lsort $empty_masters] ", "]]
