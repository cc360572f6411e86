# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

# Run through the flow's environment with FLOW_VARIANT=eco (make eco). It
# reads the routed database of the base variant with the SPEF that its final
# report extracted, scaled for each corner as sign-off scales the nominal
# extraction (6_0_CORNER.spef, from scale_spef.py), and repairs SRAM output
# loads, slew, capacitance, fanout, setup and hold against those parasitics.
# Only new and changed cells are legalized. The block is then routed again
# from global routing, because the detailed router reroutes every net of a
# routed database anyway. It writes 6_1_fill.odb and 6_1_fill.sdc of the eco
# variant, from which the flow's final report and GDS steps continue.
#
# With ECO_INCREMENTAL=1 (the later rounds, each of which reads the round
# before) global routing runs incrementally: the database's guides are
# kept, and only the nets whose pins changed or moved get new ones. Every
# net is then detail-routed afresh along its guides. The first round's
# fresh global routing moved unchanged nets (run 8: one net went from
# within its limit to 758 fF), which the later rounds mend.
#
# Global-route estimates of run 6 read 20% less wire capacitance than the
# extraction on nets of over 50 fF (0.48 against 0.58 nF in all), so the
# repairs before routing leave slew, capacitance and setup misses on long
# nets that only the extracted parasitics show.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_network.tcl]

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

remove_fillers

set eco_incremental [expr {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL)}]
if {$eco_incremental} {
  # Layers and capacity as the flow's global route had them; the router
  # records from here on which nets the edits touch
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  # A resized register reroutes its leaf clock net: in run 10, 16 upsized
  # read registers moved their neighbours' clock arrivals and left hold
  # misses of up to 0.07 ns after the repair. Registers and clock gates keep
  # their size in these rounds: no register or gate master is offered to
  # the resizer (dont_touch instead would bar buffers at their inputs).
  foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_dl* sg13g2_lgcp* sg13g2_slgcp*} {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets_before [$net getName] [lsort $pins]
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Placement estimates serve the nets that the repairs change; every other
# net keeps its extracted parasitics
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/6_0_$corner.spef
}

# ----------------------------------------------------------------------------
# Calibrated estimates (ECO_CALIBRATE=1, the final round)
# ----------------------------------------------------------------------------
# A net that the repair changes loses its extraction and is judged by a
# placement estimate. The platform's wire values are nominal, where the
# extraction read here is scaled for the corner, and the estimates read the
# long nets of routed blocks shorter than routed: in run 12, round three
# read its worst slack as -0.069 ns, and the routed result missed by 0.123
# ns on a path to which the round had added a buffer. The final round
# therefore sets each corner's signal wire values to the platform's times
# the ratio of extracted to estimated wire capacitance, summed over the
# signal nets of more than 10 fF, before any repair. Resistance takes the
# mean of the corners' ratios, since the corner scale applies to capacitance
# only.
proc eco_calibrate {eco_dir} {
  set clock_nets [dict create]
  foreach clock_root {core_clk ring_clk} {
    foreach entry [lindex [clock_network::walk [get_nets $clock_root]] 0] {
      dict set clock_nets [get_full_name [lindex $entry 0]] 1
    }
  }
  # The platform gives every corner the same wire values, so one corner's
  # estimate stands for all
  set first [lindex $::env(CORNERS) 0]
  estimate_parasitics -placement
  set nets {}
  set sum_estimated 0.0
  foreach net [get_nets *] {
    if {[dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    set cap [$net wire_capacitance $first max]
    if {$cap > 10e-15} {
      lappend nets $net
      set sum_estimated [expr {$sum_estimated + $cap}]
    }
  }
  if {[llength $nets] < 1000} {
    utl::error FLW 863 "ECO calibration: only [llength $nets] signal nets over 10 fF"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_dir/6_0_$corner.spef
  }
  set ratio_sum 0.0
  foreach corner $::env(CORNERS) {
    set sum_extracted 0.0
    foreach net $nets {
      set sum_extracted [expr {$sum_extracted + [$net wire_capacitance $corner max]}]
    }
    set ratio($corner) [expr {$sum_extracted / $sum_estimated}]
    set ratio_sum [expr {$ratio_sum + $ratio($corner)}]
    utl::info FLW 864 [format "ECO calibration, %s: %d signal nets, %.1f pF extracted against %.1f pF estimated, ratio %.3f" \
      $corner [llength $nets] [expr {$sum_extracted * 1e12}] [expr {$sum_estimated * 1e12}] $ratio($corner)]
    if {$ratio($corner) < 0.5 || $ratio($corner) > 2.0} {
      utl::error FLW 865 "ECO calibration, $corner: ratio $ratio($corner) out of range"
    }
  }
  set resistance_ratio [expr {$ratio_sum / [llength $::env(CORNERS)]}]

  # Platform values, in the Liberty units per micron
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
          $rc_text -> resistance capacitance]} {
    utl::error FLW 867 "ECO calibration: no signal wire values in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  foreach corner $::env(CORNERS) {
    set_wire_rc -signal -corner $corner \
      -resistance  [expr {$resistance * $resistance_ratio}] \
      -capacitance [expr {$capacitance * $ratio($corner)}]
    utl::info FLW 866 [format "ECO calibration, %s: signal wires %.4g kohm/um, %.4g pF/um" \
      $corner [expr {$resistance * $resistance_ratio}] [expr {$capacitance * $ratio($corner)}]]
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_dir/6_0_$corner.spef
  }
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
if {[info exists ::env(ECO_CALIBRATE)] && $::env(ECO_CALIBRATE)} {
  eco_calibrate $eco_dir
}
eco_report before

# ----------------------------------------------------------------------------
# Snapshot of the cells
# ----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set eco_slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)]  ? $::env(ECO_SLEW_MARGIN)  : 10}]
set eco_cap_margin   [expr {[info exists ::env(ECO_CAP_MARGIN)]   ? $::env(ECO_CAP_MARGIN)   : 10}]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05}]

# The legalizer that places inserted buffers starts up only with a detailed
# placement; every cell is locked for it, so that nothing moves
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# Every signal port gets a buffer of its own between it and the logic. The
# scan ports, which the scan stitching adds after the flow buffers its
# ports, met flops directly (16 ports in run 8's sign-off).
set port_buffer   sg13g2_buf_2
set port_buffered 0
set db [ord::get_db]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set logic 0
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate|antenna)} $master]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] port_buffer_$port_buffered]
  set inner  [odb::dbNet_create $block port_net_$port_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 858 "ECO: port $name buffered"
  incr port_buffered
}
utl::info FLW 859 "ECO: $port_buffered ports buffered"
if {$port_buffered > 0} {
  # The database edits leave the estimator behind; the new nets get
  # placement estimates and the others their extraction again
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_dir/6_0_$corner.spef
  }
}

# Just outside an SRAM's halo, level with its pin, in microns
proc sram_pin_site {pin} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set box   [[$iterm getInst] getBBox]
  set pin_x 0
  set pin_y 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_x [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
      set pin_y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
    }
  }
  set x [expr {[$box xMin] + $pin_x}]
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set y [expr {[$box yMax] - $pin_y}]
  } else {
    set y [expr {[$box yMin] + $pin_y}]
  }
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 12 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 12 * $dbu}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# SRAM outputs allow 64 fF, and the resizer leaves the nets of macro pins
# alone. A read register more than a few tens of um from its SRAM pin
# overloads it, so such a net gets a buffer at the pin.
set dbu           [$block getDbUnitsPerMicron]
set sram_master   RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_out_cap  0.051
set sram_buffer   sg13g2_buf_4
set sram_buffered 0
set sram_cells [get_cells -filter "ref_name == $sram_master" *]
foreach pin [get_pins -of_objects $sram_cells -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  set load [expr {([$net wire_capacitance slow max] + [$net pin_capacitance slow max]) * 1e12}]
  if {$load <= $sram_out_cap} {
    continue
  }
  lassign [sram_pin_site $pin] x y
  insert_buffer -buffer_cell $sram_buffer -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name sram_out_$sram_buffered -net_name sram_out_$sram_buffered
  incr sram_buffered
}
utl::info FLW 854 "ECO: $sram_buffered SRAM output nets buffered at the pin"

# SRAM inputs near their slew limit (ECO_SRAM_INPUTS=1, the final round).
# Their limit is a quarter of the standard cells', and one net often feeds
# the same pin of several SRAMs. In run 14, A_ADDR[1] of
# u_local_memory.g_slot[7] read 96% of its limit at the end of the net from
# one buffer to three SRAMs; the final round upsized that buffer, the net
# was rerouted, and the pin came out at 118%. Each SRAM input whose slew at
# slow is over ECO_SRAM_INPUT_NEAR of its limit gets a buf_4 of its own at
# the pin.
if {[info exists ::env(ECO_SRAM_INPUTS)] && $::env(ECO_SRAM_INPUTS)} {
  set near [expr {[info exists ::env(ECO_SRAM_INPUT_NEAR)] ? $::env(ECO_SRAM_INPUT_NEAR) : 0.85}]
  tee -quiet -variable report {report_check_types -max_slew -max_count 100000 -digits 5}
  set candidates {}
  set parsed 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+\((MET|VIOLATED)\)} \
          $line -> pin_name limit value slack status]} {
      continue
    }
    incr parsed
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne $sram_master ||
        [$iterm getIoType] ne "INPUT" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {$value >= $near * $limit} {
      lappend candidates $pin_name $value $limit
    }
  }
  if {$parsed == 0} {
    utl::error FLW 877 "ECO: no slew line could be read from the report"
  }
  set sram_inputs 0
  foreach {pin_name value limit} $candidates {
    set pin [sta::find_pin $pin_name]
    set net [get_nets -of_objects $pin]
    utl::info FLW 878 [format "ECO: SRAM input %s slew %.3f ns of %.3f" $pin_name $value $limit]
    insert_buffer -buffer_cell $sram_buffer -net $net -load_pins $pin -location [sram_pin_site $pin] \
      -buffer_name sram_in_$sram_inputs -net_name sram_in_$sram_inputs
    incr sram_inputs
  }
  utl::info FLW 879 "ECO: $sram_inputs SRAM inputs buffered at the pin"
}

# ----------------------------------------------------------------------------
# SRAM read clock advance
# ----------------------------------------------------------------------------
# An SRAM's read data leaves about 7 ns after its clock at the slow corner,
# so its read paths gain most from an SRAM clock that leads its read
# registers. The tree builder puts each SRAM clock pin on a leaf beside
# registers, and in run 11 the read clock of u_left_memory.g_slot[3] led
# its read registers by 0.01 ns at most, where the other SRAMs led theirs
# by up to 0.25 ns; its read paths were the only setup misses at sign-off
# (-0.080 ns). Where an SRAM's read paths miss the setup margin, its read
# clock pin (B_CLK) moves one level up the tree, onto the net that feeds its
# leaf buffer, provided that the SRAM then leads its latest read register
# by no more than the advance target, within the specification's 0.3 ns,
# that the leaf keeps a load and that the net above keeps within Liberty's
# fanout limit of 8. An earlier SRAM clock only widens the hold margins of
# the SRAM's inputs, and its read data reaches the registers some 2 ns
# after their hold window at the fast corner.
set sram_advance_target [expr {[info exists ::env(ECO_SRAM_ADVANCE)] ? $::env(ECO_SRAM_ADVANCE) : 0.25}]
set sram_clock_moves 0
foreach clock_sink [lindex [clock_network::walk [get_nets core_clk]] 1] {
  set sink_arrival([get_full_name [get_cells -of_objects $clock_sink]]) \
    [get_property $clock_sink arrival_max_rise]
}
foreach sram $sram_cells {
  set name    [get_full_name $sram]
  set outputs [get_pins -of_objects $sram -filter "lib_pin_name =~ B_DOUT*"]
  set paths   [find_timing_paths -from $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  set worst   1e9
  set latest  -1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
    set endpoint_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[info exists sink_arrival($endpoint_cell)]} {
      set latest [expr {max($latest, $sink_arrival($endpoint_cell))}]
    }
  }
  if {$worst >= $eco_setup_margin || $latest < -1e8} {
    continue
  }
  set clock_pin [get_pins -of_objects $sram -filter "lib_pin_name == B_CLK"]
  set leaf_net  [get_nets -of_objects $clock_pin]
  set driver    [get_pins -quiet -of_objects $leaf_net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  if {![string match sg13g2_buf_* [get_property $driver_cell ref_name]]} {
    continue
  }
  set driver_input [get_pins -of_objects $driver_cell -filter "direction == input"]
  set upper_net    [get_nets -quiet -of_objects $driver_input]
  if {$upper_net eq ""} {
    continue
  }
  set leaf_loads  [llength [get_pins -of_objects $leaf_net -filter "direction == input"]]
  set upper_loads [llength [get_pins -of_objects $upper_net -filter "direction == input"]]
  set advance     [expr {$latest - [get_property $driver_input arrival_max_rise]}]
  set verdict "moved"
  if {$leaf_loads < 2 || $upper_loads >= 8 || $advance > $sram_advance_target} {
    set verdict "kept"
  }
  utl::info FLW 860 [format "ECO: %s read slack %.3f ns, clock advance %.3f ns one level up: %s" \
    $name $worst $advance $verdict]
  if {$verdict eq "kept"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $upper_net]
  incr sram_clock_moves
}
utl::info FLW 861 "ECO: $sram_clock_moves SRAM read clocks moved one level up the tree"
if {$sram_clock_moves > 0} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_dir/6_0_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Reset tree (ECO_RESET_TREE=1, the final round)
# ----------------------------------------------------------------------------
# The core reset leaves its synchronizer through the test-mode bypass gate
# and a tree of some 1,600 fanout buffers, nearly all buf_1, that the
# repair sized only for Liberty's slew limit (2.5 ns). Recovery at slow
# then uses 7.3 ns of the 8.3 ns period, and a fourth repair round on runs
# 11 and 12 lost up to 0.34 ns of recovery slack on it by rerouting alone.
# The final round upsizes every buffer and inverter of the tree, and each
# gate within two levels of the synchronizer, whose output slew at the
# slow corner is over ECO_RESET_SLEW: to the next size of at least twice
# the drive that the kit has.
proc eco_reset_tree {} {
  set slew_limit [expr {[info exists ::env(ECO_RESET_SLEW)] ? $::env(ECO_RESET_SLEW) : 0.5}]
  set slow [lindex $::env(CORNERS) 0]
  set roots {}
  foreach cell [get_cells -quiet *reset_sync.second_stage*] {
    if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      lappend roots $cell
    }
  }
  if {[llength $roots] == 0} {
    utl::error FLW 868 "ECO reset tree: no reset synchronizer found"
  }
  set frontier {}
  foreach root $roots {
    foreach pin [get_pins -of_objects $root -filter "direction == output"] {
      lappend frontier [list $pin 1]
    }
  }
  set seen    [dict create]
  set tree    {}
  set sinks   0
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry output depth
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [get_property $cell ref_name]
        set follow 0
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
          set follow 1
        } elseif {$depth <= 2 && [regexp {^sg13g2_} $master] &&
                  ![regexp {^sg13g2_(s?df|s?dl|lgcp|slgcp|antenna|tie|fill|decap)} $master]} {
          set follow 1
        }
        if {!$follow} {
          incr sinks
          continue
        }
        set cell_output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $cell_output] != 1} {
          incr sinks
          continue
        }
        lappend tree [list $cell $cell_output]
        lappend next [list $cell_output [expr {$depth + 1}]]
      }
    }
    set frontier $next
  }
  set upsized 0
  foreach entry $tree {
    lassign $entry cell output
    set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    if {$slew <= $slew_limit} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
      continue
    }
    set offered {}
    foreach candidate {2 4 8 16} {
      set lib_cell [lindex [get_lib_cells -quiet */${stem}_$candidate] 0]
      if {$candidate > $size && $lib_cell ne "" && ![get_property $lib_cell dont_use]} {
        lappend offered $candidate
      }
    }
    set larger ""
    foreach candidate $offered {
      if {$candidate >= 2 * $size} {
        set larger ${stem}_$candidate
        break
      }
    }
    if {$larger eq "" && [llength $offered] > 0} {
      set larger ${stem}_[lindex $offered end]
    }
    if {$larger eq ""} {
      utl::info FLW 869 [format "ECO reset tree: %s (%s) slew %.3f ns, no larger cell" \
        [get_full_name $cell] $master $slew]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    incr upsized
  }
  utl::info FLW 870 "ECO reset tree: [llength $tree] gates, $sinks loads, $upsized upsized (slew over $slew_limit ns at $slow)"
}
if {[info exists ::env(ECO_RESET_TREE)] && $::env(ECO_RESET_TREE)} {
  eco_reset_tree
  eco_report reset_tree
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
eco_report repair_design

# Each driver in the dictionary (name: cell, output pin, net) takes the
# next size up, or a buf_8 beside it where the kit has no larger cell
proc eco_upsize_or_buffer {stage drivers} {
  set upsized  0
  set buffered 0
  dict for {name entry} $drivers {
    lassign $entry cell driver net
    set master [get_property $cell ref_name]
    set larger ""
    if {[regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${stem}_$candidate] ne ""} {
          set larger ${stem}_$candidate
          break
        }
      }
    }
    if {$larger ne "" && [get_property [lindex [get_lib_cells */$larger] 0] dont_use]} {
      set larger ""
    }
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      incr upsized
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_strong_${stage}_$buffered -net_name eco_strong_${stage}_$buffered
    incr buffered
  }
  utl::info FLW 856 "ECO $stage: $upsized drivers upsized, $buffered buffered"
}

# The resizer judges the nets it changes by placement estimates, which read
# some long routed nets as within their limits. The drivers of what the
# extracted parasitics show over or near a limit are upsized, or buffered
# where the kit has no larger cell. Near means above ECO_NEAR_LIMIT of the
# limit: the rerouting after the last round moves a net's load by a few
# percent, and run 11's sign-off found two flop outputs 1% over their
# capacitance limit that the round had read as within it. Clock tree cells
# are left to the tree.
proc eco_strengthen {stage} {
  set near [expr {[info exists ::env(ECO_NEAR_LIMIT)] ? $::env(ECO_NEAR_LIMIT) : 0.95}]
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -max_count 100000 -digits 5}
  set drivers [dict create]
  set parsed  0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+\((MET|VIOLATED)\)} \
          $line -> pin_name limit value slack status]} {
      continue
    }
    incr parsed
    if {$status ne "VIOLATED" && ($limit <= 0 || $value < $near * $limit)} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell eq "" || [get_property $cell ref_name] eq $::sram_master} {
      continue
    }
    if {[regexp {^(clkbuf_|clock_|eco_skew_)} [get_full_name $cell]] ||
        [string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    dict set drivers [get_full_name $cell] [list $cell $driver $net]
  }

  if {$parsed == 0} {
    utl::error FLW 862 "ECO $stage: no slew or capacitance line could be read from the report"
  }
  eco_upsize_or_buffer $stage $drivers
}
eco_strengthen design
eco_report strengthen

# With the incremental router recording edits, a removed buffer makes it
# merge the two routes, which stopped run 10 with GRT-0703: the second round
# removes no buffer
set setup_args {}
if {$eco_incremental} {
  lappend setup_args -skip_buffer_removal
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose {*}$setup_args
eco_report repair_setup

# Slow drivers near the critical paths (ECO_SLOW_DRIVERS=1, the final
# round). A small gate that drives a long net has an output slew of well
# over a nanosecond and a delay that follows its load closely, so the few
# femtofarads that rerouting adds or takes move its paths by tenths of a
# nanosecond. In run 13's first try the final round read the path through
# _26388_ (nand3_1, 146 fF, slew 1.97 ns, 1.63 ns of delay) at over +0.026
# ns, and sign-off found it at -0.088 ns. Every driver whose output slew at
# slow is over ECO_DRIVER_SLEW on a path within 0.2 ns of the setup margin
# is upsized, or buffered where the kit has no larger cell.
proc eco_slow_drivers {margin} {
  set slew_limit [expr {[info exists ::env(ECO_DRIVER_SLEW)] ? $::env(ECO_DRIVER_SLEW) : 1.0}]
  set slow [lindex $::env(CORNERS) 0]
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$margin + 0.2}] \
                  -group_path_count 1000 -endpoint_path_count 1 -corner $slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $slew_limit} {
        dict set names [get_full_name $pin] $slew
      }
    }
  }
  set drivers [dict create]
  dict for {pin_name slew} $names {
    set driver [sta::find_pin $pin_name]
    set cell   [get_cells -of_objects $driver]
    set net    [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [get_property $cell ref_name] eq $::sram_master ||
        ![regexp {^sg13g2_} [get_property $cell ref_name]] ||
        [regexp {^(clkbuf_|clock_|eco_skew_)} [get_full_name $cell]]} {
      continue
    }
    utl::info FLW 876 [format "ECO slow driver: %s (%s) slew %.3f ns" $pin_name [get_property $cell ref_name] $slew]
    dict set drivers [get_full_name $cell] [list $cell $driver $net]
  }
  eco_upsize_or_buffer slow_drivers $drivers
  return [dict size $drivers]
}
set late_changes 0
if {[info exists ::env(ECO_SLOW_DRIVERS)] && $::env(ECO_SLOW_DRIVERS)} {
  set late_changes [eco_slow_drivers $eco_setup_margin]
  eco_report slow_drivers
}

# Useful skew at the capture registers of the paths that still miss. An
# SRAM read register that the placer put far from its SRAM meets a long
# net, and its read path misses while the paths from the register have
# nanoseconds to spare (run 12: u_right_memory.g_slot[2].read_data[31], D
# -0.093 ns, Q +5.68 ns). Such a register's clock pin gets one or two
# buf_4 of its own at the register, where the paths from the register, and
# the hold, scan and removal checks at its inputs, keep the setup or hold
# margin after the added delay, and its clock stays within 0.5 ns of the
# tree's earliest clock pin and under 2.9 ns, 0.1 ns inside the
# specification's skew and insertion limits. The leaf net then feeds a
# buffer of the tree, so it takes the double width rule of the trunk.
proc eco_useful_skew {setup_margin hold_margin sink_arrivals} {
  set step_delay 0.13
  set slow       [lindex $::env(CORNERS) 0]
  set arrivals   [dict values $sink_arrivals]
  set latest     [expr {min([tcl::mathfunc::min {*}$arrivals] + 0.5, 2.9)}]
  set rule       [[ord::get_db_block] findNonDefaultRule clock_double_width]
  if {$rule eq "NULL"} {
    utl::error FLW 873 "ECO useful skew: no clock_double_width rule in the database"
  }
  # The paths go stale with the first inserted buffer
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
                  -endpoint_path_count 1 -corner $slow] {
    lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set delayed 0
  foreach {endpoint_name slack} $endpoints {
    set endpoint [sta::find_pin $endpoint_name]
    set register [get_cells -of_objects $endpoint]
    set name     [get_full_name $register]
    if {![regexp {^sg13g2_s?df} [get_property $register ref_name]] ||
        [get_property $endpoint lib_pin_name] ne "D"} {
      continue
    }
    set steps [expr {int(ceil(($setup_margin - $slack) / $step_delay))}]
    set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    set arrival   [get_property $clock_pin arrival_max_rise]
    set output_slack [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
    set input_hold 1e9
    foreach input [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $input lib_pin_name] ne "CLK"} {
        set input_hold [expr {min($input_hold, [get_property $input slack_min])}]
      }
    }
    # Fewer buffers where the clock limit allows no more, if they still
    # clear the miss
    while {$steps > 1 && $arrival + $steps * $step_delay > $latest &&
           $slack + ($steps - 1) * $step_delay > 0.02} {
      incr steps -1
    }
    set delay   [expr {$steps * $step_delay}]
    set verdict delayed
    if {$steps > 2 || $output_slack - $delay < $setup_margin + 0.2 ||
        $input_hold - $delay < $hold_margin || $arrival + $delay > $latest} {
      set verdict kept
    }
    utl::info FLW 874 [format "ECO useful skew: %s setup %.3f ns, paths from it %.3f ns, input hold %.3f ns, clock %.3f ns (at most %.3f), %d buffers: %s" \
      $name $slack $output_slack $input_hold $arrival $latest $steps $verdict]
    if {$verdict eq "kept"} {
      continue
    }
    set leaf_net [get_nets -of_objects $clock_pin]
    [sta::sta_to_db_net $leaf_net] setNonDefaultRule $rule
    lassign [clock_network::position $clock_pin] x y
    for {set step 0} {$step < $steps} {incr step} {
      set net [get_nets -of_objects $clock_pin]
      if {$step > 0} {
        [sta::sta_to_db_net $net] setNonDefaultRule $rule
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $clock_pin -location [list $x $y] \
        -buffer_name eco_skew_${delayed}_$step -net_name eco_skew_${delayed}_$step
    }
    incr delayed
  }
  utl::info FLW 875 "ECO: $delayed capture registers clocked later"
  return $delayed
}
if {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)} {
  incr late_changes [eco_useful_skew $eco_setup_margin $eco_hold_margin [array get sink_arrival]]
  eco_report useful_skew
}
if {$late_changes > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose {*}$setup_args
  eco_report repair_setup_again
}

# Rerouting moves the clock and data wires around the SRAMs, which on run 6
# took up to 0.36 ns from the hold slack at SRAM inputs (SRAM hold times are
# near 1 ns at the slow corner). Their clock pins get that much more hold
# uncertainty for the repair, and the constraints written out are the
# unchanged ones.
set sram_hold_margin [expr {[info exists ::env(ECO_SRAM_HOLD_MARGIN)] ? $::env(ECO_SRAM_HOLD_MARGIN) : 0.4}]
set sram_clocks [get_pins -of_objects $sram_cells -filter "is_clock"]
set_clock_uncertainty -hold $sram_hold_margin $sram_clocks
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_clock_uncertainty -hold $sram_clocks
eco_report repair_hold

eco_strengthen final
eco_report final
report_check_types -max_slew -max_capacitance -violators

if {[info exists ::env(ECO_REPAIR_ONLY)]} {
  utl::info FLW 855 "ECO: repairs only, nothing routed or written"
  exit
}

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

set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set changed_cells $name 1
  }
}
utl::info FLW 852 "ECO: [dict size $changed_cells] cells new or changed"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
if {$eco_incremental} {
  # A net loses its wires when a pin of it is on a new, moved or resized
  # cell, or when its pins are not those it had before the repair
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set dirty 0
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      lappend pins $inst/[[$iterm getMTerm] getName]
      if {[dict exists $changed_cells $inst]} {
        set dirty 1
      }
    }
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [lsort $pins]} {
      set dirty 1
    }
    if {$dirty && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 857 "ECO: $rerouted nets get new guides"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  # Every other net keeps its guides but not its wires. Detailed routing
  # over kept wires (run 10) left 327 clock nets open and 556 minimum-area
  # shapes that the router did not report; routed afresh along the same
  # guides, the wires follow their old paths.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  source $::env(POST_GLOBAL_ROUTE_TCL)
}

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
