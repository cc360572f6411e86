# ============================================================================
# sram_leaves.tcl : a leaf driver for each SRAM clock pin on a trunk net
# ============================================================================

# Run through the flow's environment with FLOW_VARIANT=leaf (make leaf). The
# final repair round moves a late SRAM read clock pin one level up the tree
# (eco.tcl, SRAM read clock advance), onto a net that also feeds buffers of
# the tree. That net is a trunk and must run at twice minimum width up to the
# pin, which the SRAM's pin pitch does not allow. Each SRAM clock pin on a
# trunk net therefore gets a driver of its own: a copy of the pin's present
# driver, placed beside it and fed from the net ahead of it, so that the pin
# keeps about its arrival and that net gains one load. Where that net already
# drives the fanout limit, the copy is fed from the pin's own net, one buffer
# later: copies further up the tree (run 29) loaded a tap's net, and the
# later tree below it took another SRAM's clock advance past its limit. The
# pin's new net is a leaf.
#
# This session makes the netlist and placement edits on the final round's
# database, takes the wires off the nets whose pins changed and writes the
# result (6_0_edit.odb and .def) with the list of nets to route
# (leaf_nets.txt). route_held.tcl routes those nets with every other net
# held, and splice_wires.tcl lays them in.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] wire_edit.tcl]

set base_dir $::env(LEAF_BASE_DIR)
set leaf_dir $::env(RESULTS_DIR)

set ::env(RESULTS_DIR) $base_dir
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $leaf_dir

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $leaf_dir/6_0_$corner.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM read clocks
# ----------------------------------------------------------------------------
# Read slack and advance of each SRAM's read clock before the edits, at the
# first corner, as the clock latency check measures the advance: the latest
# capture register of the read data against the read clock. The result is
# judged after the trunk stage's extraction, since an estimate after the
# edits would keep the old extraction of the nets that gain a load.
set first_corner [lindex $::env(CORNERS) 0]
proc read_clock_report {} {
  set sinks [lindex [clock_network::walk [get_nets core_clk]] 1]
  foreach sink $sinks {
    set arrival([get_full_name [get_cells -of_objects $sink]]) [get_property $sink arrival_max_rise]
  }
  foreach sram [get_cells -filter "ref_name =~ RM_*"] {
    set paths [find_timing_paths -from [get_pins -of_objects $sram -filter "lib_pin_name =~ B_DOUT*"] \
                 -path_delay max -group_path_count 1000 -endpoint_path_count 1 -corner $::first_corner]
    set slack  1e9
    set latest -1e9
    foreach path $paths {
      set slack [expr {min($slack, [get_property $path slack])}]
      set cell  [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {[info exists arrival($cell)]} {
        set latest [expr {max($latest, $arrival($cell))}]
      }
    }
    set clock [get_pins -of_objects $sram -filter "lib_pin_name == B_CLK"]
    utl::info FLW 931 [format "SRAM leaves: %s read slack %.3f ns, read clock at %.3f ns, advance %.3f ns" \
      [get_full_name $sram] $slack [get_property $clock arrival_max_rise] \
      [expr {$latest - [get_property $clock arrival_max_rise]}]]
  }
}
read_clock_report

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------
set trunk_nets [dict create]
foreach entry [lindex [clock_network::walk [get_nets core_clk]] 0] {
  lassign $entry net kind
  if {$kind eq "trunk"} {
    dict set trunk_nets [get_full_name $net] 1
  }
}

# The net that feeds the pin's new driver: the net ahead of the pin's
# driver, where it has room for one more load (Liberty's fanout limit of 8),
# or else the pin's own net
set fanout_limit 8
set changed [dict create]
set leaves  0
foreach sram [get_cells -filter "ref_name =~ RM_*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $trunk_nets [get_full_name $net]]} {
      continue
    }
    set driver_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![string match sg13g2_buf_* [get_property $driver_cell ref_name]]} {
      utl::error FLW 935 "SRAM leaves: [get_full_name $pin] is not driven by a tree buffer"
    }
    set feed  $net
    set upper [get_nets -quiet -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
    if {$upper ne "" && [llength [get_pins -of_objects $upper -filter "direction == input"]] < $fanout_limit} {
      set feed $upper
    }

    # A copy of the driver beside it
    set original [sta::sta_to_db_inst $driver_cell]
    set name     clock_sram_leaf_$leaves
    set inst     [odb::dbInst_create $block [$original getMaster] $name]
    $inst setLocation {*}[$original getLocation]
    $inst setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_out]
    $leaf_net setSigType CLOCK
    [$inst findITerm A] connect [sta::sta_to_db_net $feed]
    [$inst findITerm X] connect $leaf_net

    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $leaf_net
    foreach changed_net [list [sta::sta_to_db_net $net] [sta::sta_to_db_net $feed] $leaf_net] {
      dict set changed [$changed_net getName] $changed_net
    }
    utl::info FLW 932 "SRAM leaves: [get_full_name $pin] was on trunk net [get_full_name $net], now on ${name}_out,\
      fed from [get_full_name $feed] by a copy of [get_full_name $driver_cell]"
    incr leaves
  }
}
utl::info FLW 933 "SRAM leaves: $leaves leaf drivers"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only the new buffers move: every other cell is locked for the legalizer
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_sram_leaf_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  if {![string match clock_sram_leaf_* [$inst getName]]} {
    $inst setPlacementStatus $status
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The changed nets lose their wires, to be routed again
set out [open $leaf_dir/leaf_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out $name
}
close $out

write_db  $leaf_dir/6_0_edit.odb
write_def $leaf_dir/6_0_edit.def
